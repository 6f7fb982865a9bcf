R44 onward: the low-power variant, release 1.4
==============================================

The variant ``adccal_lp`` is release 1.2's patched RTL with a clock gate on each memory's clock
(specification, low-power variant), implemented anew at 1.0 GHz in release 1.2's outline and
pins. Its stages are the base's, run by ``make lp-*`` in ``build/adccal_lp`` with the settings of
``lp/config.mk``. Power is the sign-off's, at TT on the workload (``test=workload``, 30,267
cycles). The memories' figures rest on their Liberty, which charges clock-pin energy on every
edge whether or not the chip enable is high, so every power figure here is an estimate.

R44: release 1.2's power by group
---------------------------------

Release 1.2's sign-off power report (R30, ``build/signoff/adccal_eco/power/instances.tsv``),
grouped by ``make lp-power-groups POWER_RUN=build/signoff/adccal_eco``. The memories' fixed figures
are the specification's (2.5 mW for each waveform bank, 1.5 mW for each other memory).

==========================  ========
group                       mW
==========================  ========
memories' fixed figures     9.50
memories' clock pins        13.45
memories' pins, switching   0.04
memories' leakage           0.64
clock tree and gates        2.56
registers                   7.71
combinational               5.89
standard cells' leakage     0.03
total                       39.82
==========================  ========

Each memory's clock pin draws 2.69 mW at 1 GHz, 1.345 pJ an edge, in every cycle. The accesses on
the workload, counted by ``make lp-memory-clock`` on the variant's RTL (its function is release
1.2's cycle for cycle, so the counts are release 1.2's too), over 30,263 cycles from the first in
which every chip enable is known:

====================  ========  ==============
memory                accesses  share of cycles
====================  ========  ==============
``u_wave.u_bank0``    16,439    54.3%
``u_wave.u_bank1``    14,080    46.5%
``u_snap.u_raw``      1,024     3.4%
``u_snap.u_cor``      2,048     6.8%
``u_table.u_ram``     9,224     30.5%
====================  ========  ==============

The five memories are accessed in 42,815 of 151,315 memory-cycles (28.3%). Clocked only then,
their clock pins would draw 3.81 mW instead of 13.45 mW, and the block about 30.2 mW against the
specification's 33.0 mW, with the gates' own power and any change of the tree on top. The two
banks add up to more than the cycles because both are enabled in the 256 cycles in which the
synthesizer's write to the idle bank is pending.

R45: synthesis of the variant
-----------------------------

``lp/rtl.patch`` on release 1.2's patched copy adds a clock gate to each of the three memory
wrappers. Synthesized with the base's script and constraints, the variant has 53,836 cells (8,354
flip-flops, 10 clock gates) and 7,484.7 µm² of cells, a start of 53.0% in the fixed core, against
release 1.2's 53,241 cells and 7,433.0 µm². The five new gates are ICGx1 cells with their test
enables tied low; the other 590 cells and 51.7 µm² are the synthesis taking a different course
through the changed netlist. The area stays under the 7,675 µm² budget, so no second synthesis was
tried. The sign-off's function checks on the variant's RTL passed: bench 16 of 16, lines 99.5% and
branches 99.5%, mutants 27 of 30 and 16 of 20. Three mutants fell in the wrappers' new logic (the
chip enable inverted at the table's gate, and the test-mode term of two wrappers) and all three
were caught by the bench. No mutant survived in the new logic.

R46: first layout, and the memories' clock taps
-----------------------------------------------

The floorplan, pins and placement are the grade's steps on the variant's netlist. Placement
(ideal clocks) gave -2.7 ps setup, +34.8 ps hold and +62.7 ps on the update loops, with 58,347
cells and 8,365.6 µm². The first setup path is a lane's window sample into a differentiator's
product, which the tree and repair close.

The clock-tree stage took several tries, each judged at the stage by the memories' latency against
their registers' (late arrival at SS, both corners loaded) and the port registers' mean arrival.

====  ==============================================================  =====================================
try   memory clock                                                    result at the clock-tree stage
====  ==============================================================  =====================================
1     gate beside the pin, fed from the nearest branch's parent       raw snapshot +51.8 ps (FF +36.5),
      net, hang buffer BUFx8, as release 1.2 hangs its buffer         table +21.4, bank 1 -10.9 ps
2     as 1, with the tap searched over every tree net above the       memories within 5 ps, but the port
      leaves and the hang buffer sized                                registers 27 ps later (241.8 to
                                                                      269.0 ps): long runs loaded trunk
                                                                      nets
3     gate and hang buffer at the tap, the run to the pin on the      up to 257 ps of clock slew: the run
      gated net                                                       is estimated as signal wire
4     gate beside the pin; a tap farther than 15 µm drives a feed     every memory within 10 ps at SS and
      buffer at the tap or halfway, whose net is a clock net; a       FF; port registers unmoved
      choice that moves the port registers and one register in        
      sixteen by over 1 ps is passed over; two passes, after the      
      port registers' step                                            
====  ==============================================================  =====================================

Try 1 reproduces LP-1's case for the far memories. The raw snapshot memory lies 114 µm from the
nearest branch without a unit gate between, and the gate's clock input then hangs at the end of
that run. Try 4 is committed (``lp/flow/cts.tcl`` and ``lp/flow/memory_clock.tcl``). Its log:

.. code-block:: text

   Memory clock: u_snap.u_cor.u_mem from clknet_2_0_0_core_clk through a BUFx12f_ASAP7_75t_L at 0% of the run by a BUFx6f_ASAP7_75t_L, +3.2 ps
   Memory clock: u_snap.u_raw.u_mem from clknet_leaf_2_core_clk through a BUFx12f_ASAP7_75t_L at 50% of the run by a BUFx8_ASAP7_75t_L, +6.1 ps
   Memory clock: u_table.u_ram.u_mem from clknet_leaf_2_core_clk through a BUFx16f_ASAP7_75t_L at 50% of the run by a BUFx8_ASAP7_75t_L, -1.8 ps
   Memory clock: u_wave.u_bank0.u_mem from clknet_2_0_0_core_clk through a BUFx8_ASAP7_75t_L at 0% of the run by a BUFx16f_ASAP7_75t_L, +0.8 ps
   Memory clock: u_wave.u_bank1.u_mem from clknet_leaf_2_core_clk through a BUFx16f_ASAP7_75t_L at 50% of the run by a BUFx8_ASAP7_75t_L, -1.0 ps
   Port clock: 20 leaves changed, mean late arrival 234.5 ps against 233.2 ps

Every memory ended with a feed buffer, since no tap on the free tree lay within 15 µm of a gate.
``clknet_leaf_2_core_clk`` is the net that also feeds three of the units' clock gates.

==============  =========  =======  ============  ====================================================
stage           setup      hold     update loops  notes
==============  =========  =======  ============  ====================================================
placement       -2.7 ps    +34.8    +62.7 ps      ideal clocks, 58,347 cells
clock tree      +16.4 ps   +10.0    +70.2 ps      592 hold buffers
global route    +12.5 ps   +10.2    +47.1 ps      14 gcell edges over capacity
detailed route  +17.5 ps   +9.5     +60.6 ps      0 router markers
final           +17.5 ps   +11.1    +60.6 ps      57,905 cells, 8,516.1 µm², 1,254 hold buffers
==============  =========  =======  ============  ====================================================

Worst setup slack by class (``make lp-path-classes``), at SS:

======================  =========  =========  ============  =========
class                   placement  tree       global route  final
======================  =========  =========  ============  =========
update loops            +62.7 ps   +70.2 ps   +42.8 ps      +60.6 ps
clock-gate enables      +367.2     +185.3     +156.7        +167.6
memory gate enables     +367.2     +274.0     +274.0        +303.4
memory reads            +181.7     +137.1     +134.8        +158.4
memory inputs           +401.9     +343.5     +343.5        +362.2
``in_valid``            +184.4     +152.7     +133.8        +160.4
outputs                 +360.0     +331.5     +331.0        +335.1
======================  =========  =========  ============  =========

At placement the worst clock-gate enable is a memory gate's (the table's, from the synthesizer's
bin register); from the tree on it is the register file's unit gate, and the memory gates keep
more than 270 ps. None of these classes limits the variant. The hold-buffer count of 1,254
compares with release 1.1's 1,156 at the base's margins of 5, 5 and 3 ps; the variant repairs to
10, 10 and 8 ps.

R47: first sign-off, refused netlist
------------------------------------

The first sign-off run stopped in every check that reads the netlist:

.. code-block:: text

   ERROR: Cannot add cell `\u_snap_u_cor_u_mem_clock_feed' because a signal with the same name
   was already created

The feed buffers and their output nets had one name. The nets are now ``NAME_out``; the layout is
otherwise the same.

R48: sign-off
-------------

``signoff run signoff/adccal_lp.toml`` on the layout of R46 with the nets renamed: 29 checks passed
and only ``record`` failed, because ``runs/signoff.csv`` had no row for the variant yet. The frozen
check passed against release 1.2's final DEF (ports, pins, pin order, outline and M9 unchanged).

=================================  =====================================================
figure                             R48
=================================  =====================================================
setup at SS                        +22.6 ps, ``u_timing.derivative_line[12][0]`` to
                                   ``u_timing.even_term[4][29]``
hold at FF                         +11.0 ps (goal at least 5 ps), in both modes
shift mode                         +520.7 ps setup, +11.0 ps hold
outputs                            +354.1 ps
clock slew at TT                   24.3 ps (limit 60)
port skew, ``core_clk``            13.3 ps at SS (bound 50)
power at TT on the workload        30.41 mW (goal at most 33.0)
IR drop                            0.53% VDD, 0.59% VSS
mutants, coverage                  27 of 30, 16 of 20; lines 99.5%, branches 99.5%
DRC, LVS                           pass
=================================  =====================================================

Power by group (``make lp-power-groups``) beside release 1.2's (R44):

==========================  ==============  ==============
group                       release 1.2     variant (R48)
==========================  ==============  ==============
memories' fixed figures     9.50 mW         9.50 mW
memories' clock pins        13.45           3.81
memories' pins, switching   0.04            0.04
memories' leakage           0.64            0.64
clock tree and gates        2.56            2.76
registers                   7.71            7.71
combinational               5.89            5.92
standard cells' leakage     0.03            0.03
total                       39.82           30.41
==========================  ==============  ==============

The memories' clock pins draw exactly their share of accessed cycles (3.81 mW is 28.3% of 13.45
mW). The tree grew by the five gates, five feed buffers and the hang buffers' new sizes: 0.20 mW.

Own checks on the same layout (``make lp-own-checks``) all passed: scan shift through the eight
chains, the ECO's reset check on the netlist in three orders, every clock gate's enable known
after reset in three orders on the RTL and the netlist, SLVT 0%, start 52.99%, the port registers'
mean arrival 203.9 ps at SS and 125.9 ps at FF (release 1.2: 203.6 and 125.2), the update loops
+60.6 ps, the floorplan, and the memory clock check on the workload (every memory clocked in
exactly its accesses). The memories' clock latency against their registers' mean, on the hand-off
SPEF:

====================  ===========  ===========  ===========  ===============
memory                SS           TT           FF           slew at TT
====================  ===========  ===========  ===========  ===============
``u_wave.u_bank0``    -0.2 ps      -2.2 ps      -3.3 ps      16.3 ps
``u_wave.u_bank1``    +4.0         +0.7         -0.3         24.8
``u_snap.u_raw``      +3.1         +3.0         +2.8         24.8
``u_snap.u_cor``      -8.5         -7.4         -7.4         29.5
``u_table.u_ram``     -3.2         -4.0         -4.0         24.8
====================  ===========  ===========  ===========  ===============

Release 1.2's layout, by the same check, clocks the raw snapshot memory 40.6 ps after its
registers at SS, the corrected snapshot 36.0 ps and the table 32.3 ps, which is the check's seen
failure (``make lp-own-checks-fails``). Every own check failed on its faulty input there: the memory
clock check on a copy whose snapshot gate enable is tied high ("u_snap.u_raw clocked in 29239
cycles without an access"), and the gate check on a copy whose wave reader leaves its read bank
unreset ("u_wave.u_bank0.u_gate enable unknown in 457 of 457 samples"). The locked benches pass
both faulty copies, so only these checks see the faults.

Register clock gates were not added. ``make lp-register-groups`` lists the register groups of at
least 16 on ungated clocks whose outputs toggle on at most 5% of edges: 37 groups, 844 registers,
1.0 mW in all, the largest ``u_seq.round_bin_index`` (64 registers, 0.078 mW). Their whole power
bounds the saving, each gate would bring its own branch for the tree to balance and its own enable
path, and the goal is met by 2.6 mW without them.

R49: the recorded sign-off
--------------------------

``make lp-signoff SIGNOFF_ARGS=--record`` on a layout rebuilt from the committed flow in an empty
build folder (final DEF SHA-256 537924fb…, 57,905 cells): **SIGNOFF PASS**, 29 passed, with the
frozen check passing against release 1.2's final DEF, which the same build folder rebuilt byte for
byte (142eaba1…). The record check wrote the variant's 16 figures to ``runs/signoff.csv``. Every
figure of R48 came out the same: setup +22.6 ps at SS, hold +11.0 ps at FF, 30.41 mW at TT.
The own checks that the target runs after the sign-off (``make lp-own-checks``) all passed, with
the same figures as in R48: the update loops +60.6 ps, every memory's clock latency within 10 ps
of its registers' at SS, TT and FF, and every memory clocked in exactly its accesses.

R50: the release bars
---------------------

``signoff run signoff/adccal_lp.toml --release`` on R49's layout, which is release 1.4's (commit
ad753bc): **SIGNOFF PASS**, 30 passed, with the record check passing (18 of 18 figures within 2%
of ``runs/signoff.csv``) and the frozen check passing. ``make lp-handoff`` on the same layout wrote
the views one corner to a session and passed its timing-model check: every judged port difference
between the models and flat timing of the hand-off netlist and SPEF is within 1.38 ps
(``scan_in[0]`` in shift mode at TT, with 50 ps transitions) in both modes at SS, TT and FF, under
the 5 ps bound, with the resets' setup unjudged as for release 1.2.

R51: ``make signoff`` on a fresh clone
--------------------------------------

A fresh clone of ad753bc with an empty build folder ran ``make signoff`` in 3 hours 15 minutes
(four threads for the base and the ECO, eight for the grade and the variant, as the settings give
them), while ``.ci/run`` and the variant's own checks' failing inputs ran beside it for part of
the time. It rebuilt release 1.1's final DEF (SHA-256 3541d74b…), the ECO's (142eaba1…), the
grade's (78a8ce30…) and the variant's (537924fb…, R49's) byte for byte. ``adccal`` gave SIGNOFF
PASS (28 passed), ``adccal_eco`` SIGNOFF PASS (30 passed, record 18 of 18), ``adccal_1g1`` SIGNOFF
PASS (29 passed, record 18 of 18) and ``adccal_lp`` SIGNOFF PASS (29 passed, record 18 of 18, frozen
passing); the lock is not applicable outside the checkout, and passes in it for all four. Every
own check passed on the four layouts. ``make lp-handoff`` in the same clone then wrote the same
views, netlist, SPEF and GDS as R50's, byte for byte, and its timing-model check passed with the
same figures (within 1.38 ps).

``.ci/run`` with an empty HOME on a clean clone of ad753bc passed in 27 minutes (1,604 s), with the
variant's lock, design, bench, coverage and mutant checks and its flow through global placement,
the equivalence proof and the early sign-off in it, while the fresh clone's sign-off shared the
machine. ``make lp-own-checks-fails`` on R49's layout showed every own check failing on its faulty
input again, the memory clock check among them ("u_snap.u_raw clocked in 29239 cycles without an
access").
