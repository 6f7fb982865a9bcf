R02: lane region guides at global placement
===========================================

The plan puts lane k's logic in its own quarter of the datapath region. ``flow/regions.tcl``
builds a region for each lane from its registers (by instance name) and their exclusive fan-in
cone. The placer treats every region type as a fence, so the guides became hard fences.

Global placement of the same netlist (RTL of commit 19b2c4a, DIFF_TAPS = 11) over three seeds,
SS with 5% OCV and 30 ps setup uncertainty, ideal clocks:

=======  ====================  =======================  =======================
seed     guides                setup WNS                update_loop worst slack
=======  ====================  =======================  =======================
1        on (fences)           -205 ps                  -205 ps
2        on (fences)           -170 ps                  -170 ps
3        on (fences)           -57 ps                   -57 ps
1        off                   +23 ps                   +101 ps
2        off                   +32 ps                   +109 ps
3        off                   -44 ps                   +110 ps
=======  ====================  =======================  =======================

With fences the worst paths were the update loops: the offset, gain and estimate registers that
feed the lanes were pulled toward the fenced quarters and away from the estimator that updates
them. Without fences the lanes still fall in converter order along the strip, because their pins
are placed over their quarters, but a lane's cells can cross into the next quarter (lane 1's
differentiator sat partly in quarter 0).

Decision: the guides stay in the flow, switched off (``LANE_GUIDES = 0``). This departs from the
plan's quarter-per-lane floorplan, and the per-region densities are still reported for every run.
After detailed placement without guides they were:

========================  =========
region                    density
========================  =========
register                  47%
lane 0 to lane 3          59%, 56%, 54%, 53%
bank column               29%
estimator                 49%
========================  =========

The bank column, which the review found missing from the first region widths, takes both banks
with room to spare, and the estimator region holds its three macros and its logic below 50%.
