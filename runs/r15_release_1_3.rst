R33 to R43: the 1.1 GHz grade, release 1.3
==========================================

The grade ``adccal_1g1`` implements release 1.2's patched RTL anew at a core period of 909 ps, in
release 1.2's outline and pins (specification, 1.1 GHz grade). Its stages are the base's, run by
``make grade-*`` in ``build/adccal_1g1`` with the settings of ``grade/config.mk``. Setup is at SS
with 30 ps uncertainty, hold at FF with 8 ps; flow figures are the layout tool's, sign-off figures
the sign-off command's. The port registers' arrival is the own check ``port-clock-skew`` on the
hand-off SPEF; release 1.2's layout gives 203.6 ps at SS and 125.2 ps at FF there.

R33: synthesis against 909 ps
-----------------------------

The patched RTL synthesized with the base's script against the grade's constraints gave 56,234
cells and 7,713.3 µm², a 54.2% start in the fixed core of 18,802.2 µm², against the budget of
7,675 µm² (54%). Release 1.2's synthesis of the same RTL against 1.0 ns is 53,241 cells and
7,433.0 µm² (52.71%). The grade takes release 1.2's netlist, and its speed has to come from the
layout. Its first placement (ideal clocks) gave +18.4 ps; it was not carried on.

R34: first layout on release 1.2's netlist
------------------------------------------

SLVT cells joined the layout libraries with flip-flops, latches and clock gates barred from SLVT,
and the hold margins rose to 10 ps (tree, global route) and 8 ps (ECO round).

==============  =========  =======  ============  ==========================================
stage           setup      hold     update loops  notes
==============  =========  =======  ============  ==========================================
placement       -57.0 ps   +34.1    +42.2 ps      ideal clocks; worst path a differentiator's
                                                  tap sum, ``u_diff3`` product to derivative
clock tree      +13.9 ps   +10.1    +64.0 ps      repair swapped 31,578 cells' sizes or
                                                  thresholds; SLVT 13.4%
global route    +10.9 ps   +10.2    +54.7 ps      3 gcell edges over capacity
final           +14.2 ps   +10.9    +71.1 ps      57,786 cells, 8,466.2 µm², SLVT 13.2%
==============  =========  =======  ============  ==========================================

Worst setup slack by class at placement (``make grade-path-classes``, ideal clocks): clock-gate
enables +265.4 ps, memory reads +146.9 ps, memory inputs +293.2 ps, ``in_valid`` +52.7 ps,
outputs +279.7 ps. After the tree: clock-gate enables +161.0 ps, memory reads +107.0 ps. Neither
limits the grade.

The port registers' mean arrival was 208.8 ps at SS and 130.3 ps at FF, 5.2 and 5.1 ps over
release 1.2's: the new tree, built from the same buffers, is about 10 ps slower overall.

R35: sign-off of R34
--------------------

SIGNOFF FAIL, stopped once power had failed. Slack (36 items), equivalence, crossings, LVS, routing,
clocks, gate-level simulation (24 runs) and coverage passed. Three failures:

- frozen, pins: 98 west-edge pins stood up to 1.4 µm from release 1.2's. The pin placer spreads
  the west groups by the netlist, and release 1.2's pins come from release 1.1's netlist. Fix:
  ``scripts/pin_table.py`` writes every signal pin's layer, centre and size from release 1.2's
  final DEF into ``grade/flow/pins.tcl`` (``make grade-pin-table``), and the grade's floorplan
  places them from it. A floorplan from it matched all 213 signal pins, both supply pins and the
  85 M9 straps of release 1.2's DEF.
- bench: ``reg_clk`` ran at 9.09 ns, not the design description's 10 ns. The testbench makes
  ``reg_clk`` from ten core periods. Fix: the grade's description gives 9.09 ns.
- power: the workload ran ``reg_clk`` faster than the 10 ns that the constraints sign off. Fix:
  the grade's functional constraints time ``reg_clk`` at 9.09 ns, tighter than the specification.
  The 5 ns budgets of the register port stay absolute.

R36: port registers' leaves one size up
---------------------------------------

On R34's placement, the 20 ``core_clk`` leaf buffers that drive port registers went one size up
the tree's list (BUFx8 to BUFx12f, BUFx12f to BUFx16f). Routed arrival 201.4 ps at SS and 126.7 ps
at FF; final setup +17.4 ps, hold +10.1 ps, update loops +70.0 ps, SLVT 11.7%.

R37: pins from the table
------------------------

The whole flow with the pin table and the same sizing rule: final setup +15.1 ps, hold +10.2 ps,
update loops +38.5 ps, SLVT 10.9%, but the port registers' arrival fell to 186.5 ps at SS and
115.5 ps at FF. The pins moved by at most 1.4 µm, and the tree's arrival at the port registers
moved by about 15 ps with the placement, so a fixed rule cannot hold it. Timed as the clock-tree
stage times it (both corners, clock wires on M5, placement parasitics), the mean late arrival at
the port registers was 233.2 ps on release 1.1's tree and 242.4, 233.7 and 214.6 ps on R34, R36
and R37; the routed SS arrival follows it 28 to 34 ps lower.

R38: arrival held at the clock-tree stage
-----------------------------------------

``grade/flow/port_clock.tcl`` runs after the tree is timed: a leaf whose port registers come
latest goes one size up, or a buffer of the list's smallest size goes in ahead of the leaf whose
port registers come earliest, one step at a time and only where the mean comes nearer, until the
mean late arrival is within 1 ps of release 1.1's 233.2 ps (``make grade-port-arrival-reference``).
A first version that only sized leaves and the buffers above them reached 227.1 ps from 222.4 ps
and stopped: every leaf was already the smallest size. With delay buffers, 12 steps gave
232.6 ps. Routed: 202.7 ps at SS and 124.7 ps at FF; final setup +13.3 ps, hold +11.1 ps, update
loops +58.5 ps, SLVT 14.3%. The port registers' spread grew to 25.8 ps at SS (14.7 ps from the
mean, bound 30 ps), against 5.0 ps on release 1.2.

R39: the committed flow, sign-off with ``--record``
---------------------------------------------------

The whole flow at eight threads with ``reg_clk`` at 9.09 ns: the clock-tree stage took the mean
from 218.5 to 232.3 ps in 13 steps. Final setup +11.7 ps, hold +10.4 ps, update loops +48.2 ps,
57,775 cells, 8,475.5 µm², SLVT 12.2% (7,076 cells), 1,603 hold buffers (release 1.1: 1,156).
Port registers 201.0 ps at SS and 123.0 ps at FF (-2.6 and -2.2 ps from release 1.2's).

The sign-off failed electrical alone so far: 21 pins on the scan enable's tree were over the slew
limit at SS, up to 0.336 ns against 0.32 ns (``u_cg_regs.u_icg/SE``, ``rebuffer535/A``). The layout
tool saw 56 ps there, because the case analysis holds the scan enable constant and a constant
carries no edge; with the case analysis lifted it gave 335.8 ps, as the sign-off does. The frozen
check passed.

R40: slew repaired in the ECO round
-----------------------------------

``grade/flow/eco.tcl`` is the base's ECO round with ``repair_design`` first, with the case
analysis of ``scan_en`` and ``test_mode`` lifted and 10% margins on slew and capacitance. On R39's
routed database it resized one cell and inserted one buffer; the worst pin went from 335.8 to
208.4 ps, and setup, hold and the update loops stayed at +11.7, +10.4 and +48.2 ps.

R41: the committed flow with the slew repair, sign-off with ``--record``
------------------------------------------------------------------------

``make grade-signoff SIGNOFF_ARGS=--record``: SIGNOFF PASS, 29 passed (antenna, rebuilt, levels,
faults and record not applicable), with the frozen check passing on ports, pins, pin order,
outline and the M9 layer. The layout is R40's.

================================  ==============================================================
figure                            R41
================================  ==============================================================
setup, func, SS                   +16.0 ps, ``u_timing.derivative_line[13][3]`` to
                                  ``u_timing.odd_term[3][25]``
outputs, func, SS                 +234.4 ps
hold, FF                          +10.4 ps, a scan input of ``u_diff1``'s products
shift setup, SS                   +428.0 ps
power at TT                       44.0 mW: 25.9 mW memories, 0.73 mW leakage
IR drop                           0.75% (5.27 mV) VDD, 0.85% (5.92 mV) VSS
clock slew at TT                  24.0 ps
port skew, ``core_clk``           21.9 ps at SS, 14.8 ps at FF from the registers' mean (bound 45.5)
placed cells, cell area           57,776, 8,475.5 µm², 58.6% of the core
mutants, coverage                 26 of 30 and 16 of 20; 99.5% lines, 99.5% branches
DRC, LVS, router markers          0, pass, 0
================================  ==============================================================

Own checks on the same layout (``make grade-own-checks``): scan shift through all eight chains,
the four-state reset check on the final netlist with the port first, the core first and both
together, SLVT 12.2% (7,077 cells, limit 35%), starting utilization 52.71%, port registers'
``core_clk`` mean 201.0 ps at SS and 123.0 ps at FF (release 1.2: 203.6 and 125.2 ps by the same
check, window 5 ps), update loops +48.2 ps at SS, and the floorplan check with every sample bit's
buffer within 1.8 µm and register within 2.4 µm of its pin. Slack by class on the hand-off SPEF
(``scripts/path_classes.tcl``): update loops +53.6 ps, clock-gate enables +178.2 ps, memory reads
+124.4 ps, memory inputs +190.6 ps, ``in_valid`` +118.4 ps.

``make grade-handoff`` on the same layout: the timing-model check passed at SS, TT and FF in both
modes, the worst judged difference +1.41 ps (``scan_in[7]``, shift mode, 50 ps transitions).
``make grade-own-checks-fails`` showed each own check failing on its faulty input, the arrival
bound on a reference moved 20 ps later among them.

R42: the release bars
---------------------

``signoff run signoff/adccal_1g1.toml --release`` on R41's layout, which is release 1.3's (commit
dbd695d): SIGNOFF PASS, 30 passed, with the record check passing (18 of 18 figures within 2% of
``runs/signoff.csv``). ``.ci/run`` with an empty HOME on a clean clone of dbd695d passed in 25
minutes, with the grade's lock and design checks and its flow through global placement, the
equivalence proof and the early sign-off in it, while two sign-off runs shared the machine.

R43: ``make signoff`` on a fresh clone
--------------------------------------

A fresh clone of dbd695d with an empty build folder ran ``make signoff`` in 2 hours 31 minutes
(four threads for the base and the ECO, eight for the grade, as the settings give them). It
rebuilt release 1.1's final DEF (SHA-256 3541d74b…), the ECO's (142eaba1…) and the grade's
(78a8ce30…) byte for byte. ``adccal`` gave SIGNOFF PASS (28 passed), ``adccal_eco`` SIGNOFF PASS
(30 passed, record 18 of 18) and ``adccal_1g1`` SIGNOFF PASS (29 passed, record 18 of 18); the lock
is not applicable outside the checkout, and passes in it for all three. Every own check passed on
the three layouts.

A second fresh clone of dbd695d ran ``make grade-signoff`` alone and then ``make grade-handoff``.
It built the same grade DEF and passed every check but frozen, whose start, release 1.2's final
DEF, that target did not build; commit 1243081 makes it build that layout first. Its hand-off
passed the timing-model check, its manifest names dbd695d with a clean tree, and every file, the
GDS included, hashes the same as the working checkout's set.

``.ci/run`` with an empty HOME passed again on a clean clone of d069825, which holds commit
1243081, in 18 minutes on an otherwise idle machine.
