Runs
====

One row for each run that decided something. Setup is the worst slack at SS with 5% OCV and 30 ps
uncertainty (ideal clocks before the clock trees), hold the worst at FF with 8 ps. Cells count the
layout's instances without fill, taps and macros, and area is their cell area. Each row names the
commit of the RTL it ran and its record.

=====  ========  ==========================  ================  ====  ========  ========  ===  ======  ======  ========================
run    RTL       stage reached               setup WNS         TNS   hold      overflow  DRC  cells   µm²     record
=====  ========  ==========================  ================  ====  ========  ========  ===  ======  ======  ========================
R01    d2ac136   synthesis, 7 to 15 taps     met (estimate)    —     —         —         —    48,474  6,775   r01_sizing.rst
R02    19b2c4a   global placement, 3 seeds   -205 to +32 ps    —     —         —         —    52,728  —       r02_lane_guides.rst
R03    368563d   detailed placement          -510 ps (shift)   —     +40 ps    —         —    52,885  —       r03_shift_reg_ack.rst
R04    19b2c4a   detailed placement          +11.3 ps          0     +34 ps    —         —    52,776  6,789   r03_shift_reg_ack.rst
R05    19b2c4a   sign-off, 11 taps           +26.8 ps          0     +8.7 ps   0         0    52,692  —       r04_first_signoff.rst
R06    22c0c16   sign-off, 13 taps           +29.2 ps          0     +8.4 ps   0         0    54,679  8,035   r05_thirteen_taps.rst
R07    22c0c16   sign-off, --record          +29.2 ps          0     +8.4 ps   0         0    54,679  8,035   r05_thirteen_taps.rst
R08    22c0c16   sign-off, clean checkout    +29.2 ps          0     +8.4 ps   0         0    54,679  8,035   this table
R09    7bbf7ca   detailed placement, 13      -25.4 ps          —     —         —         —    59,103  —       r06_second_review.rst
R10    7e8b538   detailed placement, 11      +0.6 ps           0     +35 ps    —         —    62,861  8,920   r06_second_review.rst
R11    7e8b538   sign-off, --record          +25.3 ps          0     +7.9 ps   0         0    62,374  9,073   r06_second_review.rst
R12    7e8b538   sign-off, clean checkout    +25.3 ps          0     +7.9 ps   0         0    62,374  9,073   this table
R13    7e8b538   sign-off, port fence        +31.4 ps          0     +8.8 ps   0         0    62,563  9,083   r08_port_fence.rst
R14    7e8b538   sign-off, --record          +25.6 ps          0     +8.4 ps   0         0    63,065  9,135   r08_port_fence.rst
R15    7e8b538   sign-off, --release         +25.6 ps          0     +8.4 ps   0         0    63,065  9,135   r09_release.rst
R16    7e8b538   sign-off, clean checkout    +25.6 ps          0     +8.4 ps   0         0    63,065  9,135   r09_release.rst
R17    7e8b538   synthesis, unit table       —                 —     —         —         —    58,126  7,983   r10_unit_table.rst
R18    7e8b538   synthesis, effort high      -38.0 ps (place)  -56   +34 ps    —         —    54,775  7,762   r11_area_recovery.rst
R19    4c15700   synthesis, window           —                 —     —         —         —    54,563  —       r11_area_recovery.rst
R20    —         synthesis, diff. products   —                 —     —         —         —    54,900  —       r11_area_recovery.rst
R21    2b8ba5c   synthesis, high-pass form   —                 —     —         —         —    53,765  7,486   r11_area_recovery.rst
R22    41b08aa   synthesis, shared products  —                 —     —         —         —    52,156  7,236   r11_area_recovery.rst
R23    2b8ba5c   sign-off, release 1.1       +20.9 ps          0     +8.5 ps   6         0    57,557  8,470   r12_release_1_1.rst
R24    2b8ba5c   sign-off, --record          +20.9 ps          0     +8.5 ps   6         0    57,557  8,470   r12_release_1_1.rst
R25    2b8ba5c   sign-off, --release         +20.9 ps          0     +8.5 ps   6         0    57,557  8,470   r12_release_1_1.rst
R26    2b8ba5c   sign-off, clean checkout    +20.9 ps          0     +8.5 ps   6         0    57,557  8,470   r12_release_1_1.rst
R27    2b8ba5c   hand-off views, 1.1 layout  +20.9 ps          0     +8.5 ps   6         0    57,557  8,470   r13_views.rst
R28    ECO       ECO layout trials           +13.4 ps (flow)   0     +8.5 ps   —         0    57,655  8,475   r14_release_1_2.rst
R29    ECO       sign-off, ECO               -4.16 ns (shift)  —     +8.5 ps   —         0    57,655  8,475   r14_release_1_2.rst
R30    ECO       sign-off, ECO, --record     +20.9 ps          0     +8.5 ps   —         0    57,655  8,475   r14_release_1_2.rst
R31    ECO       sign-off, ECO, --release    +20.9 ps          0     +8.5 ps   —         0    57,655  8,475   r14_release_1_2.rst
R32    ECO       sign-off, clean checkout    +20.9 ps          0     +8.5 ps   —         0    57,655  8,475   r14_release_1_2.rst
R33    ECO       synthesis at 909 ps         met (estimate)    —     —         —         —    56,234  7,713   r15_release_1_3.rst
R34    ECO       grade, final                +14.2 ps (flow)   0     +10.9 ps  3         0    57,786  8,466   r15_release_1_3.rst
R35    ECO       sign-off of R34             met (slack)       0     met       3         —    57,786  8,466   r15_release_1_3.rst
R36    ECO       grade, port leaves up       +17.4 ps (flow)   0     +10.1 ps  4         0    57,898  8,495   r15_release_1_3.rst
R37    ECO       grade, pins from table      +15.1 ps (flow)   0     +10.2 ps  4         0    57,862  8,477   r15_release_1_3.rst
R38    ECO       grade, arrival held         +13.3 ps (flow)   0     +11.1 ps  3         0    57,828  8,458   r15_release_1_3.rst
R39    ECO       sign-off, grade, --record   +16.0 ps          0     +10.4 ps  3         0    57,775  8,475   r15_release_1_3.rst
R40    ECO       grade, ECO round trial      +11.7 ps (flow)   0     +10.4 ps  —         0    57,776  8,476   r15_release_1_3.rst
R41    ECO       sign-off, grade, --record   +16.0 ps          0     +10.4 ps  3         0    57,776  8,476   r15_release_1_3.rst
R42    ECO       sign-off, grade, --release  +16.0 ps          0     +10.4 ps  3         0    57,776  8,476   r15_release_1_3.rst
R43    ECO       sign-off, clean checkout    +16.0 ps          0     +10.4 ps  3         0    57,776  8,476   r15_release_1_3.rst
R44    ECO       release 1.2's power groups  —                 —     —         —         —    —       —       r16_release_1_4.rst
R45    16f42b7   variant, synthesis          met (estimate)    —     —         —         —    53,836  7,485   r16_release_1_4.rst
R46    16f42b7   variant, final              +17.5 ps (flow)   0     +11.1 ps  14        0    57,905  8,516   r16_release_1_4.rst
R47    16f42b7   sign-off of R46             —                 —     —         14        —    57,905  8,516   r16_release_1_4.rst
R48    c248a5b   sign-off, variant           +22.6 ps          0     +11.0 ps  14        0    57,905  8,516   r16_release_1_4.rst
R49    e536c35   sign-off, --record          +22.6 ps          0     +11.0 ps  14        0    57,905  8,516   r16_release_1_4.rst
R50    ad753bc   sign-off, --release         +22.6 ps          0     +11.0 ps  14        0    57,905  8,516   r16_release_1_4.rst
R51    ad753bc   sign-off, clean checkout    +22.6 ps          0     +11.0 ps  14        0    57,905  8,516   r16_release_1_4.rst
R52    ad753bc   derivative, placement       -10.6 ps          -21   +40.3 ps  —         —    58,610  8,359   r17_release_1_5.rst
R53    ad753bc   derivative, clock trees     +17.2 ps (flow)   0     +10.0 ps  —         —    —       —       r17_release_1_5.rst
R54    ad753bc   derivative, final           +16.6 ps (flow)   0     +10.2 ps  0         0    58,167  8,527   r17_release_1_5.rst
R55    ad753bc   sign-off, --record          +23.6 ps          0     +10.2 ps  0         0    58,167  8,527   r17_release_1_5.rst
R56    ad753bc   sign-off, --release         +23.6 ps          0     +10.2 ps  0         0    58,167  8,527   r17_release_1_5.rst
R57    ad753bc   sign-off, clean checkout    +23.6 ps          0     +10.2 ps  0         0    58,167  8,527   r17_release_1_5.rst
R59    ad753bc   sign-off, clean checkout    +23.6 ps          0     +10.2 ps  0         0    58,167  8,527   r18_release_1_5_1.rst
R61    1673356   sign-off, --record          +34.2 ps          0     +8.3 ps   0         0    57,719  8,482   r19_release_1_6.rst
R63    1673356   sign-off, clean checkout    +34.2 ps          0     +8.3 ps   0         0    57,719  8,482   r19_release_1_6.rst
=====  ========  ==========================  ================  ====  ========  ========  ===  ======  ======  ========================

R05 ran the flow of commit d1df585 with the RTL edits that followed 19b2c4a. R06 and R07 ran the
flow that commit e12dc5b holds, on the same layout. R07 gave SIGNOFF PASS with every own check
passing; ``runs/signoff.csv`` holds its figures. R08 ran ``make signoff`` on a fresh clone of
commit 8b5f81b with an empty build folder and four threads: it rebuilt every stage to GDS in the
same figures, gave SIGNOFF PASS with the record check passing against ``runs/signoff.csv``, and
every own check passed, in 46 minutes.

R09 placed the filtered-reference RTL at 13 taps, and R10 at 11 taps, both in an outline derived at
53% starting utilization (R09's cell count is the synthesized one). R11 ran ``make signoff`` on
commit f74ee40 with ``--record``: SIGNOFF PASS, with its figures written to ``runs/signoff.csv``
and every own check passing. R12 ran ``make signoff`` on a fresh clone of commit f55129d with an
empty build folder and four threads: it rebuilt every stage to GDS in the same figures, gave SIGNOFF
PASS with the record check passing against ``runs/signoff.csv`` (the lock check was not
applicable outside the project's own checkout), and every own check passed, in 43 minutes.

R13 ran ``make signoff`` on commit fb37899, with the register port fenced into the register region
and the outline held at the frozen core. R14 ran ``make signoff`` with ``--record`` on commit
2843488, where ``core_clk``'s pin moved inside the outline: SIGNOFF PASS with the die-area goal met,
its figures written to ``runs/signoff.csv``, and every own check passing.

R15 ran the sign-off command's release bars on R14's layout, which is the layout of release 1.0
(commit 10bcb11): SIGNOFF PASS with the record check passing. R16 ran ``make signoff``
on a fresh clone of 10bcb11 with an empty build folder and four threads: it rebuilt R14's final
DEF byte for byte and gave SIGNOFF PASS with the record check passing, and every own check passed.

R17 to R22 synthesized release 1.0's RTL and each area change (cells and cell area of the
synthesized netlist; R18's timing is from detailed placement). R23 ran the sign-off command and the
own checks on release 1.1's first layout in the new outline, and R24 ran it with ``--record`` on
the same layout at commit 9ccfc4e: SIGNOFF PASS with the die-area goal met. Their overflow column
counts the gcell edges left over capacity at the end of global routing. R25 ran the release bars
on R24's layout, which is the layout of release 1.1 (commit 5d77b90): SIGNOFF PASS with the record
check passing. R26 ran ``make signoff`` on a fresh clone of 5d77b90 with an empty build folder and
four threads: it rebuilt R24's final DEF byte for byte and gave SIGNOFF PASS with the record check
passing, and every own check passed.

R27 renewed the hand-off views on release 1.1's layout: the GDS with fixed header times, the
timing models checked at TT, and the port-register check on the sign-off's clock arrival. R28 to
R30 ran release 1.2's ECO on release 1.1's final layout. Their RTL column reads ECO: release 1.1's
RTL (2b8ba5c) with ``eco/rtl.patch`` applied. R28 made three layouts on a scratch build folder
and its row gives the committed script's, with the flow's own timing. R29 was the first sign-off
of the ECO, which failed on a shift-mode path from ``reg_rst_n`` into the new synchroniser, and R30
ran it with ``--record`` after the ECO's shift constraints bounded that path: SIGNOFF PASS. R31 ran
the release bars on R30's layout, which is the layout of release 1.2 (commit 132e6fd): SIGNOFF
PASS with the record check passing. R32 ran ``make signoff`` on a fresh clone of 132e6fd with an
empty build folder and four threads: it rebuilt R24's final DEF and R30's ECO layout byte for byte,
and both configurations gave SIGNOFF PASS with every own check passing. The ECO
reroutes only the touched nets and their neighbours, so no global route ran and the overflow
column is empty.

R33 to R41 built the 1.1 GHz grade, ``adccal_1g1``, from the same patched RTL at a core period of
909 ps; their setup figures are against 909 ps. R33 synthesized it against 909 ps and was not
carried on. R34 to R38 were layouts of release 1.2's netlist in build folders of their own, R35 the
sign-off of R34, which failed on pins, the bench's register-clock period and power. R39 ran the
committed flow and its sign-off, which failed on the scan enable's slew alone; R40 tried the
slew repair on R39's routed database, and R41 is the committed flow with it: SIGNOFF PASS with
``--record``, and every own check passing. R42 ran the release bars on R41's layout, which is the
grade's layout of release 1.3 (commit dbd695d): SIGNOFF PASS with the record check passing. R43
ran ``make signoff`` on a fresh clone of dbd695d with an empty build folder: it rebuilt R24's final
DEF, R30's ECO layout and R41's grade layout byte for byte, and all three configurations gave
SIGNOFF PASS with every own check passing.

R44 to R48 built the low-power variant, ``adccal_lp``, release 1.2's patched RTL with its memory
clocks gated, at 1.0 GHz. R44 grouped release 1.2's sign-off power report by kind as the variant's
"before" column. R46 is the committed flow after the clock-tree tries that its record lists, and
R47 its sign-off, which stopped where the netlist readers refused a buffer and its net of one name.
R48 signed off the same layout with the nets renamed: every check passed but the record, which
had no row yet. R49 rebuilt the layout in an empty build folder and signed it off with ``--record``:
SIGNOFF PASS. R50 ran the release bars on it, which is the variant's layout of release 1.4
(commit ad753bc): SIGNOFF PASS with the record check passing, and the timing-model check of
``make lp-handoff`` passing. R51 ran ``make signoff`` on a fresh clone of ad753bc with an empty
build folder: it rebuilt release 1.1's final DEF, the ECO's, the grade's and the variant's byte for
byte, and all four configurations gave SIGNOFF PASS with every own check passing.

R52 to R55 built the 2:1 derivative, ``adccal_2to1``, from release 1.4's netlist, whose RTL is
release 1.4's (ad753bc). R52 was the first floorplan and placement, R53 the clock-tree tries for
the raw snapshot's clock pin (its row gives the last try's flow figures), and R54 the committed
flow with the memory clock cells sized in the ECO round. Its overflow column counts the gcell
edges left over capacity after global routing. R55 signed R54's layout off with ``--record``:
SIGNOFF PASS, and every own check passed on the same layout. R56 ran the release bars on it:
SIGNOFF PASS with the record check passing. R57 ran ``make signoff`` on a fresh clone of the
release commit ef29224 with an empty build folder: it rebuilt release 1.1's final DEF, the ECO's,
the grade's, the variant's and the derivative's byte for byte, and all five configurations gave
SIGNOFF PASS with every own check passing.

R59 and R60 ran on release 1.5.1 (commit 623e0bb), which changes no layout. R59 ran ``make
signoff`` on a fresh clone with an empty build folder: it rebuilt the five final DEFs of R57 byte
for byte, all five configurations gave SIGNOFF PASS with every own check passing, and the five
hand-off targets passed their timing-model checks. Its row gives the derivative's figures, and its
record gives every level's. R60 ran ``.ci/run`` with an empty HOME on a clean clone and passed in
25 minutes 49 seconds. R58 and R60, the CI runs, build no layout to the end and have no row.

The sign-off mutant check on commit c68d014 built no layout and has no row. Its survivor on the
synthesizer's clock-gate test pin is explained in ``r07_synth_gate_mutant.rst``.

R61 to R64 ran on release 1.6, whose RTL (commit 1673356) mends three faults at the register port
and the sequencer. R61 signed off the five layouts built again from it with ``--record``, and its
rows give release 1.1's level, the base. R62 built and checked the five hand-off sets on the same
layouts, R63 ran ``make signoff`` on a fresh clone of efaf1e3, and R64 ran ``.ci/run`` on a clean
clone of efaf1e3. The record gives every level's figures. R62 and R64 have no row.
