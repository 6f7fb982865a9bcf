ADCCAL integration notes
========================

ADCCAL is delivered as a hardened block: a 5:1 strip that sits between the converter's output and
the down-converter, with its own clock trees, power grid and scan chains. These notes tell you, as
the chip's top-level owner, what the block expects around it and what its views carry. The ports
and registers are in the ADCCAL interface, and the behaviour in the ADCCAL specification.

Every figure below comes from release 1.0, whose layout is the one of run R14 (``runs/runs.rst``).
The sign-off figures are R14's, and the view figures come from ``make handoff`` on that layout.

Hand-off set
------------

``make handoff`` writes the set from the final layout into ``build/adccal/handoff``. It checks the
timing models against flat timing of the block, and lists every file with its size and SHA-256 in
``MANIFEST.txt``, together with the commit that it was built from and whether the tree held
uncommitted changes. Take the set from one run only, and compare the manifest's hashes when you
copy it.

=============================  ================================================================
file                           contents
=============================  ================================================================
``adccal.gds``                 the layout, with the standard cells merged and the five SRAM
                               macros as empty cells
``adccal.lef``                 the abstract: outline, pins and obstructions
``adccal.v``                   the final netlist, with scan, without taps and fill
``adccal.spef``                parasitics of the final layout, for SS, TT and FF
``adccal_SS.lib``,             timing models of the functional mode
``adccal_TT.lib``,
``adccal_FF.lib``
``adccal_shift_SS.lib``,       timing models of the scan shift mode
``adccal_shift_FF.lib``
``adccal_func_SS.sdc`` and     the constraints of each mode as the layout was timed at each
five more                      corner (``func`` and ``shift``, ``SS``, ``TT`` and ``FF``)
``timing_model_check.txt``     the model check's tables
``view_figures.rst``           the tables of this document that come from the views
``MANIFEST.txt``               sizes, hashes and the commit
=============================  ================================================================

Every model has one cell, ``adccal``, so you can swap the functional and the shift model of a
corner without changing the netlist.

Outline and pins
----------------

The abstract is 316.71 × 65.07 µm (20,608 µm²). Place it with its south edge facing the converter
and its north edge facing the down-converter, unrotated (R0), since a mirrored block would reverse
the lanes' order along the edges. Lane k
of ``in_data`` enters over the k-th quarter of the datapath region, and lane k of ``out_data``
leaves over the same quarter, so the converter's and the down-converter's lanes line up with the
block's without crossing. ``core_clk`` enters at the middle of the south edge. The register port,
its clock, the resets and the scan pins are on the west edge. The east edge has no pins.

The tables in this section and under Port timing are written by ``scripts/view_figures.py`` from
the hand-off set.

=====  ====  ======  =======  ======  =================  ==========================
edge   pins  inputs  outputs  layer   span (µm)          pin shape (µm)
=====  ====  ======  =======  ======  =================  ==========================
west   98    57      41       M4      17.424 .. 48.744   0.084 × 0.024
south  50    50      0        M5      43.44 .. 158.376   0.024 × 0.084 (``core_clk``
                                                         0.024 × 0.5)
north  65    0       65       M5      43.056 .. 131.112  0.024 × 0.084
=====  ====  ======  =======  ======  =================  ==========================

Spans run along the edge, y on the west edge and x on the south and north edges. No pin shape
reaches past the outline.

The block routes signals on M2 to M7 and its power grid on M5 to M9, so the top's signals route
around it. Keep the top's cells 2 µm clear of the outline (the halo that the block keeps around its
own macros), so that the top's wires can reach the M4 and M5 pins.

Power
-----

VDD and VSS are each 15 straps on M9, 1.6 µm wide at a 21.6 µm pitch, running the height of the
block (y from 1.071 to 63.999 µm). Connect the top's grid to them on M9 or above.

The specification allows 3% of static IR drop on each rail for the whole path from the chip's
supply to the cells. Fed at its own M9 straps as ideal sources, the block drops 1.12% on VDD and 1.13% on VSS (run R14,
with the workload's activity and 2.5 mW for each waveform bank and 1.5 mW for each other memory).
The block takes 1.5% of the budget, which leaves 1.5% on each rail for the chip's grid down to the
block's straps.

The workload run gives an estimated 40.8 mW at TT (23.6 mW of it in the memories,
whose power is what their Liberty and the specification's figures state, so it is an estimate).

Clocks
------

``core_clk`` is the converter's word clock at 1.0 GHz, and ``reg_clk`` the register-port clock at
100 MHz, asynchronous to it. Both must run while their resets are held. The trees are built in the
block. The sign-off timing measures the mean insertion delay at the registers below, and a skew of
17.9 ps across ``core_clk``'s registers at SS. The project's port-register check gives the range
at the registers that meet the ports (run R14):

==========  =========  =========  =========================  =========================
clock       mean, SS   mean, FF   port registers, SS         port registers, FF
==========  =========  =========  =========================  =========================
core_clk    224.1 ps   140.6 ps   235.5 to 246.6 ps          147.3 to 152.6 ps
reg_clk     64.0 ps    39.5 ps    69.2 to 70.1 ps            42.2 to 43.1 ps
==========  =========  =========  =========================  =========================

The models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, at each
table's first point:

========  ======  ======  ======  ======  ======
clock     corner  edge    early   late    spread
========  ======  ======  ======  ======  ======
core_clk  SS      rise    200.14  246.05  45.91
reg_clk   SS      rise    49.20   53.24   4.04
core_clk  FF      rise    124.88  154.31  29.43
reg_clk   FF      rise    32.19   34.88   2.69
========  ======  ======  ======  ======  ======

Balance the top's converter and down-converter clocks to this latency, or add the hold delay that
the input requirements below ask for.

Port timing
-----------

The port budgets of the block's constraints are 400 ps of input delay and 450 ps of output delay
on the sample ports, and 5 ns each way on the register port, all counted from the clock arrival at
the register nearest the mean of the tree. In the final layout the block meets them with
347 (``in_valid`` 135) ps on the sample inputs and 309 (329 in the sign-off timing) ps on the outputs at SS (run R14). The models
carry the following requirements and clock-to-output times, in ps at each table's first point (no
transition and the pin's own load), the worst port of each group. A setup or hold requirement
counts from the clock pin's edge, so it includes the insertion delay above.

==========  ======  ============  ===========  ============  ===========
inputs      clock   setup at SS   hold at SS   setup at FF   hold at FF
==========  ======  ============  ===========  ============  ===========
in_data     core    -14.41        153.01       -35.08        102.53
in_valid    core    189.63        81.02        72.54         74.01
reg_*       reg     367.67        6.27         178.22        14.04
scan_in     both    42.55         92.70        14.58         85.97
resets      both    41.12         none         14.11         none
==========  ======  ============  ===========  ============  ===========

===========  ======  ================  ================
outputs      clock   late / early, SS  late / early, FF
===========  ======  ================  ================
out_data     core    364.49 / 320.99   204.89 / 186.16
out_valid    core    344.23 / 323.94   197.24 / 187.68
reg_*        reg     224.60 / 173.98   112.94 / 91.70
scan_out     both    437.72 / 190.03   244.89 / 101.83
===========  ======  ================  ================

The scan ports' figures come from the shift models. The functional constraints cut hold on the
resets, so the functional models carry no hold check there. The input pins' capacitance is 0.76
to 13.5 fF on ``in_data``, 2.3 fF on ``in_valid``, 0.87 to 5.6 fF on the register port and 3.8 to
4.0 fF on the resets.

Timing models
-------------

Each model is written in a session of its own with one corner loaded, from the block's constraints
without driving cells, so that no driver is counted into the arcs from the clock ports. The models
carry late and early clock-to-output arcs (the early ones marked by an ``sdf_cond``), setup and hold
arcs against the clock pins, and the clock tree's insertion delay.

The setup and hold arcs already hold the block's derates. The clock-to-output arcs do not, so time
the instance with the same ``set_timing_derate -early 0.95 -late 1.05`` as the block. Without it,
the setup and the hold slack of every output come out about 5% of the clock-to-output delay too
large (18 ps on ``out_valid`` at SS).

The kit has one set of extraction rules, and the sign-off timing extracts the layout once and uses
that SPEF at SS, TT and FF. ``adccal.spef`` is extracted the same way and matches the sign-off's
SPEF line for line apart from its date, coupling capacitances included. The timing models are
written from this SPEF. 125 drivers carry no parasitics, all outputs that connect to nothing: 109
adder outputs and the raw snapshot's 16 unused read-data bits.

The port delays in the block's constraints count from the clock arrival at the register nearest
the mean of the tree, named by ``-reference_pin``. That register differs from corner to corner, so
the constraints are written for each mode and corner.

What the views leave out or estimate
------------------------------------

- The memories have typical Liberty only. Every path that touches one, in the block and in the
  models, is timed with that view and a 10% derate, so treat those figures as estimates.
- The kit's fakeram macros have no layout, so the GDS holds them as empty cells. Fill them from
  the macro library's GDS.
- A model pin is one lumped capacitance. Some ``in_data`` pins reach their port buffer over a long
  wire (up to 13.5 fF), and a driver that sees that load without the wire's resistance is slower
  than it is in the flat block. With a ``BUFx4`` at each input, as the block's constraints assume,
  the models read up to 6.0 ps more hold slack and 6.8 ps less setup slack
  than flat timing on ``in_data`` at SS. Keep 6 ps of hold margin there at the top,
  or time those paths flat with the netlist and SPEF.
- In functional mode the resets are bound from the pin to the first synchroniser stage by a
  1,000 ps maximum delay that ignores clock latency. A Liberty check counts from the clock pin, so
  the models give the reset pins about 200 ps (SS) and 120 ps (FF) more setup slack than that bound
  has. The flat block meets the bound with over 800 ps to spare.
- ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no model times them.
  Keep them static at the top, as the interface requires.
- The layout tool leaves path exceptions with ``-through`` or ``-to`` out of a model. The block's
  only such exceptions are those between its two clocks, which no port path takes.
- The TT model is written but not checked, and the shift mode has no TT model.

Model check
-----------

``make check-timing-models`` (part of ``make handoff``) times a wrapper that holds one instance of
the model, and the flat netlist with its SPEF, with the same constraints and clocks, in each mode at
SS and FF. For every port it compares the worst setup and hold slack, which gives the difference in
the setup and hold requirement of an input and in the late and early clock-to-output delay of an
output. The port budgets count from the clock port's edge on both sides, because the wrapper has
no inner register to refer to.

Two runs are judged. Both use the constraints that the models were written from, without driving
cells, so that each arc is compared from the port itself: one with ideal edges at the ports, and
one with a 50 ps transition at every input, which reads the models' tables away from their first
row. A difference over 5 ps fails, as does a missing or unreadable report, a port with a path in
the block and no arc in the model or the reverse, and a port that no mode times. The bound stays
inside the 8 ps hold uncertainty of both clocks and is a tenth of the fault that
``make check-timing-models-fails`` plants (50 ps on the late clock-to-output arc of ``out_valid`` in
the SS model, which the check sees as 52.8 ps). A third run with the constraints' ``BUFx4`` port
drivers is reported without a bound.

The table gives the largest difference in each port group as setup / hold, model minus flat in ps,
over both modes. A positive figure is optimism of the model. The scan ports are timed in shift mode
only, and the resets' figures are those of shift mode, because their functional-mode bound is not
judged.

============  ==============  ==============  ==============  ==============
group         edges, SS       edges, FF       50 ps, SS       50 ps, FF
============  ==============  ==============  ==============  ==============
in_data       +0.00 / +0.00   +0.01 / +0.00   +4.45 / -0.66   +4.20 / -0.42
in_valid      +0.00 / +0.00   +0.00 / +0.00   +0.15 / +0.02   +0.15 / +0.01
out_data      -0.35 / -0.33   -0.31 / -0.18   -0.30 / -0.37   -0.28 / -0.20
out_valid     -0.31 / -0.23   -0.25 / -0.12   -0.26 / -0.26   -0.21 / -0.15
reg inputs    +0.01 / +0.00   -0.01 / +0.00   +0.72 / +0.06   +0.74 / +0.04
reg outputs   -0.27 / -0.13   -0.10 / -0.03   -0.22 / -0.18   -0.06 / -0.07
scan          -0.26 / -0.20   -0.38 / -0.08   +1.36 / -0.23   +1.34 / -0.11
resets        +0.00 / +0.00   -0.01 / +0.00   +0.85 / -0.06   +0.85 / -0.04
============  ==============  ==============  ==============  ==============

With the constraints' port drivers, not judged:

============  ==============  ==============
group         SS              FF
============  ==============  ==============
in_data       -6.80 / +5.98   -4.22 / +3.99
in_valid      +0.02 / -0.17   +0.06 / -0.19
out_data      -0.75 / +0.33   -0.64 / +0.23
out_valid     -0.72 / +0.10   -0.58 / +0.11
reg inputs    -0.67 / -0.53   -0.47 / -0.45
reg outputs   -0.70 / +0.36   -0.58 / +0.36
scan          -1.71 / +1.26   -1.24 / +1.02
resets        -0.78 / +0.52   -0.68 / +0.41
============  ==============  ==============

The largest judged difference is +4.45 ps, on ``in_data[16]`` at SS with 50 ps transitions. It comes from the long input wires behind the lumped pin capacitance, the same cause as the figures with drivers. All register-port differences stay under 1 ps.

Resets
------

At power-up, assert both resets together and release ``core_rst_n`` no earlier than three
``reg_clk`` cycles after ``reg_rst_n`` was asserted. After that, either reset can be applied on its
own at any time, for at least three cycles of its own clock.

Test
----

Scan is full, with eight chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``core_clk``
and chain 7 on ``reg_clk``. Chain lengths are 1,278 flip-flops for each core chain and 85 for the
register-port chain. Raise ``test_mode`` and ``scan_en`` to shift, with both clocks at 10 ns. The
scan flip-flops have only an inverted output, so a chain may invert its data, as
``scripts/scan_chains.py`` reports for each chain. With ``test_mode`` low every ``scan_out`` is held
low.

Latency
-------

The latency from ``in_data`` to ``out_data`` is fixed at 14 ``core_clk`` cycles, in every mode of
the estimator and through every commit, which the down-converter relies on to align the four
channels of the transceiver.
