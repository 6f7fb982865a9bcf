R52 onward: the 2:1 derivative, release 1.5
===========================================

The derivative ``adccal_2to1`` is release 1.4's netlist (``build/adccal_lp/synth.v``, SHA-256
7d0d7d46…) in a 197.64 × 98.82 µm die (specification, 2:1 derivative). Its stages are the base's,
run by ``make 2to1-*`` in ``build/adccal_2to1`` with the settings of ``2to1/config.mk`` at eight
threads. Timing in this record is the flow's own (layout tool's estimate or extraction) unless a
line names the sign-off.

R52: first floorplan and placement
----------------------------------

The first floorplan had the regions, fence, pins and grid of the specification with every macro
as in the strip (the raw snapshot R0). Global placement took 19 s and detailed placement 14 s.
By class of path at SS (``make 2to1-path-classes``):

====================  ===================  ==================  ===============================================
class                 global placement     detailed placement  worst path at detailed placement
====================  ===================  ==================  ===============================================
all                   -71.5 ps             -10.6 ps            ``u_timing.coefficient_3[0]`` to
                                                               ``u_timing.estimate_selected[2]``
update loops          +34.8 ps             +31.4 ps            ``u_timing.coefficient_2[15]`` to ``[0]``
memory reads          +140.5 ps            +141.9 ps           raw snapshot to ``u_timing.sample_newest[3]``
memory inputs         +305.2 ps            +303.2 ps           ``u_synth.issue_bin[1]`` to the table
in_data               +466.1 ps            +466.2 ps
outputs               +367.4 ps            +365.4 ps
====================  ===================  ==================  ===============================================

Global placement's worst path, before any repair, was the register file's read mux
(``u_regs.command_address[1]`` to ``u_regs.read_data[15]``). Release 1.4 gave -34.2 ps and -2.7 ps
at the same stages and +62.7 ps on the update loops. The placement picture showed the units in the
strip's order, each region taller, with no region over 61.4% density (lane 1). The clock tree then
gave +16.9 ps setup and +10.0 ps hold, with the update loops at +64.4 ps, but the raw snapshot's
clock pin 22.4 ps after its 85 registers' mean at SS (bound 10 ps).

Global routing's first routes overflowed 2,890 tracks on 1,045 gcell edges, and five more
iterations left none; the tightest area, at (83.2, 31.9) µm below the corrected snapshot, reached
81% of what detailed routing can fill. Global routing stopped on its first run: with no gcell
edge left over capacity, the router wrote no congestion report after the incremental route, and the stage read a missing file. The stage now
lays an empty report first (commit 0e4bcd9). Releases 1.1 to 1.4 rebuilt through the changed stage
with the same final DEFs (3541d74b…, 142eaba1…, 78a8ce30…, 537924fb…).

R53: the raw snapshot's clock
-----------------------------

The kit's view puts each snapshot memory's clock pin at the top of its pin edge. Standing against
the north edge at the east end, the raw snapshot's pin lies at the die's north-east corner, where
the register tree has no branch: of the tree's 30 nets above its leaves, the nearest pin lies 48 µm
from the memory's gate. Beyond 15 µm the clock-tree step feeds the gate through a buffer, a stage
more than a leaf, and a diagnostic session on the tree listed every tap: the nearest nets landed
the pin 22 to 31 ps late, the tree's first net 41.5 ps early, and nothing between.

=======================================================  ================================================
try                                                      raw snapshot's pin against its registers at SS
=======================================================  ================================================
release 1.4's step                                       +21.8 ps, then +22.4 ps (clock tree)
the guard on the port registers' mean at 2 ps, not 1 ps  +21.4 ps (clock tree), no other tap chosen
a tap within 45 µm driving the gate directly             +23.3 ps (clock tree): no tree net within 45 µm
the memory mirrored (MX), pins on their R0 grid          +2.1 ps (clock tree); detailed routing stopped,
                                                         123 of the memory's pins with no access point
mirrored, half an M4 pitch lower                         +17.5 ps (clock tree); routed +15.9 ps SS,
                                                         +12.2 ps FF, and the table +15.1 and +11.1 ps
a tap within 60 µm driving the gate directly             +80.3 ps (clock tree), the corrected snapshot's
                                                         slew 88.9 ps
=======================================================  ================================================

Mirrored, the pin lies at the bottom of the macro beside the estimator, and the macro must stand
0.024 µm lower so that its mirrored M4 pins, 0.036 µm off the track pitch, land on the tracks. It
stays 0.036 µm under the core's top. The mirror is kept: it puts the pin by the tree. The taps'
delays stayed coarse, and the tree's estimate of 2 ps for the table became 15 ps on the routed
wires, so the fix moved to the routed database.

R54: the memories' clock cells sized in the ECO round
-----------------------------------------------------

The ECO round, on the extracted wires of the routed layout, first sizes each memory's gate (ICGx1
to ICGx4, RVT or LVT) and hang buffer (BUFx4 to BUFx16f) together for the clock pin nearest its
registers' mean latency at SS, within the 60 ps slew limit, and then repairs slew, setup and hold
as the grade's round does:

====================  ============================  ============================
memory                before (gate, buffer)         after (gate, buffer)
====================  ============================  ============================
``u_snap.u_cor``      +5.7 ps (ICGx1 R, BUFx6f)     +1.1 ps (ICGx2 R, BUFx6f)
``u_snap.u_raw``      +16.7 ps (ICGx1 R, BUFx8)     +0.0 ps (ICGx4 L, BUFx12f)
``u_table.u_ram``     +16.0 ps (ICGx1 R, BUFx8)     -0.0 ps (ICGx2 L, BUFx12f)
``u_wave.u_bank0``    +1.5 ps (ICGx1 R, BUFx12f)    +0.0 ps (ICGx4 R, BUFx8)
``u_wave.u_bank1``    +4.8 ps (ICGx1 R, BUFx8)      +0.6 ps (ICGx2 R, BUFx6f)
====================  ============================  ============================

The round touched 778 nets and left no router marker. The final layout's global route had
left no gcell edge over capacity, its tightest area at (80.9, 43.3) µm, below the gap between
the banks and the corrected snapshot, at 86% of what detailed routing can fill. The final layout's flow figures: setup
+16.6 ps at SS (``u_timing.u_highpass.sample_line[10][1]`` to ``gen_stage[5].partial[28]``),
update loops +58.8 ps, hold +10.2 ps at FF and +10.2 ps in shift mode, 58,167 cells in 8,526.9 µm²,
1,511 hold buffers against release 1.4's 1,254. By class at SS: memory reads +208.6 ps, bank reads +600.3 ps (into the wave
reader's fetch register), paths into the lanes +19.0 ps, memory inputs +252.8 ps, memory gate
enables +282.3 ps, in_data +346.0 ps, outputs +303.7 ps. The memory clock check on the routed
layout put every memory within 3.6 ps of its registers at SS and 6.1 ps at FF. The hold-buffer
count stands 257 over release 1.4's: 598 at the clock tree (592), 1,175 after routing (1,028) and
1,511 after the ECO round (1,254). The round added 303 in functional mode and 33 in shift mode, where release 1.4's added 210
and 16. The gates sized up bring the raw snapshot's and the table's clocks 16 ps earlier, and
this record did not trace which of the new buffers guard their registers.

R55: sign-off with ``--record``
-------------------------------

``make 2to1-signoff SIGNOFF_ARGS=--record`` on R54's layout (final DEF SHA-256 8c6dfba1…, commit
f0bd2eb's flow) gave SIGNOFF PASS, 28 passed, with 16 figures written to ``runs/signoff.csv``:

===============================  ===========================  ===========================
figure                           derivative (R55)             release 1.4 (R48)
===============================  ===========================  ===========================
setup at SS, functional          +23.6 ps (high-pass filter)  +22.6 ps
setup at SS, shift               +692.1 ps                    +520.7 ps
outputs at SS                    +330.1 ps                    +354.1 ps
hold at FF, both modes           +10.2 ps                     +11.0 ps
power at TT, workload            30.00 mW                     30.41 mW
IR drop, VDD and VSS             0.53%, 0.59%                 0.53%, 0.59%
port-register skew, SS and FF    5.4 ps, 6.3 ps               13.3 ps, 6.9 ps
mean core_clk arrival, SS        191.9 ps                     213.7 ps
wire length                      274,284 µm                   302,553 µm
mutants                          27 of 30, 16 of 20           27 of 30, 16 of 20
===============================  ===========================  ===========================

Power by group at TT (``make lp-power-groups POWER_RUN=build/signoff/adccal_2to1``), against
release 1.4's: memories' fixed figures 9.50 (9.50), their clock pins 3.81 (3.81), their other pins
0.03 (0.04), their leakage 0.64 (0.64), clock tree and gates 2.46 (2.76), registers 7.75 (7.71),
combinational 5.78 (5.92) and the cells' leakage 0.03 (0.03) mW. The derivative routes 28,269 µm
less wire than release 1.4, and its clock tree draws 0.30 mW less.

The own checks first ran from inside the sign-off target with the derivative's settings, and
their sub-make rebuilt the derivative's synthesis from the base's RTL under the checks' files,
and then the base's floorplan stage with the derivative's outline, because the base's own
floorplan step shares its name with that stage. Neither touched the final layout (its DEF kept
8c6dfba1…), and both were rebuilt (the base's floorplan DEF and every later stage unchanged). The
own checks now run in the base's make, with the floorplan step through the derivative's make
(commit 44ae64c). Run so, every own check passed on R55's layout:

==============================  =============================================================
check                           result
==============================  =============================================================
scan shift                      8 chains, 0 mismatches
four-state reset, gate enables  pass in all three orders on the final netlist
SLVT share                      0.0%
starting utilization            52.73%
port-register skew              ``core_clk`` 186.6 to 195.4 ps SS (mean 190.9), 114.4 to
                                122.7 ps FF (mean 117.6); ``reg_clk`` within 1.0 ps
update loops                    +58.8 ps
memories' clock latency         +0.4 to +4.6 ps SS, -2.6 to +4.5 ps TT, -4.7 to +6.5 ps FF;
                                slew at most 29.4 ps at TT
floorplan                       8 checks passed: die 197.64 × 98.82 µm, aspect 2.000; register-
                                port registers within 15.9 µm, inside the fence; sample
                                buffers within 1.6 µm, registers within 2.4 µm
memory clock on the workload    every memory clocked in exactly its accesses
==============================  =============================================================

``make 2to1-floorplan-fails`` showed the floorplan check failing on a 359-row outline of 3,592
sites ("die aspect 1.979 lies 1.04% from 2, beyond 1%") and on ``in_data[0]``'s register moved
12 µm north ("lies 13.47 um from in_data[0], beyond 10 um"). ``make 2to1-netlist-check`` found the
derivative's netlist equal to release 1.4's (SHA-256 7d0d7d46…).

``make 2to1-handoff`` wrote the views one corner to a session and checked the models against flat
timing in both modes at SS, TT and FF: every judged difference within 0.49 ps (``out_data``, the
model pessimistic), the most optimistic +0.43 ps (``scan_in[0]``, shift, FF, 50 ps edges).

R56: release bars
-----------------

``signoff run signoff/adccal_2to1.toml --release -j 5`` on R55's layout, with the record in
``runs/signoff.csv``, gave SIGNOFF PASS, 29 passed, the record check passing 18 of 18 items, in 44
minutes beside other runs. Its largest process held 6.8 GB, so ``make signoff``'s three levels at
a time, five threads each, fit the machine's 15 cores and 47 GB.

R57: ``make signoff`` on a fresh clone
--------------------------------------

A fresh clone of ef29224 with an empty build folder ran ``make signoff`` in 1 hour 48 minutes: the
five layouts three at a time in 14 minutes, then the five levels three at a time with five
threads each. It rebuilt release 1.1's final DEF (SHA-256 3541d74b…), the ECO's (142eaba1…), the
grade's (78a8ce30…), the variant's (537924fb…) and the derivative's (8c6dfba1…, R55's) byte for
byte, with the variant's and the derivative's netlists equal (7d0d7d46…). ``adccal`` gave SIGNOFF
PASS (28 passed), ``adccal_eco`` SIGNOFF PASS (30 passed, frozen and record passing),
``adccal_1g1`` SIGNOFF PASS (29 passed), ``adccal_lp`` SIGNOFF PASS (29 passed, frozen and record
passing) and ``adccal_2to1`` SIGNOFF PASS (28 passed, record passing); the lock is not applicable
outside the checkout and passes in it. Every own check passed on the five layouts, the floorplan
check on release 1.4's layout with the strip's outline (core aspect 5.005) and on the
derivative's with its own. The machine's memory in use peaked at 40.6 GB of 47 GB while three
levels ran. ``make 2to1-handoff`` in the same clone wrote the same views, netlist, SPEF and GDS as
the working checkout's, byte for byte, from a clean tree, and its timing-model check passed.

The first start of this run, on commit 5ad944f, stopped in its layouts step: the targets that
build the grade's, the variant's and the derivative's layouts stood in the Makefile ahead of the
includes that name their folders, so their prerequisites were read as empty (fixed in ef29224).

R58: continuous integration
---------------------------

``.ci/run`` with an empty HOME on a clean clone of 5c5f317, with the machine otherwise idle, passed
in 22 minutes 19 seconds (1,339 s). Its function checks ran first, one level after another (the
base's, the ECO's and the variant's bench, coverage and mutants, and the grade's lock and design
checks), and then the four flows through global placement side by side with the layout tool at
four threads each. The derivative's flow ran its lock and design checks, the netlist comparison
with release 1.4's, the flow checks, the floorplan check and its two faults, the equivalence proof
against release 1.4's RTL and the early sign-off. Release 1.4's CI took 27 minutes with three
flows at four and eight threads.

A clean clone of 782854c first stopped in the derivative's flow after 29 minutes 30 seconds: its
log check found no synthesis log beside release 1.4's netlist, which the derivative copied alone.
The derivative now takes the log, the cell counts and the synthesis stages with the netlist
(5c5f317), which changes no layout. A clean clone of daff534, which adds only these records,
passed ``.ci/run`` again in 20 minutes 57 seconds. The release commit ef29224 has the same gap, so its own ``make
ci`` stops there; its ``make signoff`` (R57) does not read the log.
