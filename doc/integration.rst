ADCCAL integration notes
========================

ADCCAL is delivered as a hardened block: a 5:1 strip that sits between the converter's output and
the down-converter, with its own clock trees, power grid and scan chains. These notes tell you, as
the chip's top-level owner, what the block expects around it and what its views carry. The ports
and registers are in the ADCCAL interface, and the behaviour in the ADCCAL specification.

Every figure below but those of the last three sections, on the 1.1 GHz grade, the low-power
variant and the 2:1 derivative, comes from release 1.6's layout of release 1.2's level: release
1.1's level laid out again from the mended RTL, with release 1.2's functional ECO on it (see Runs).
The sign-off figures are those of run R61, the view and model-check figures come from
``make eco-handoff`` on that layout (run R62), and the sample-pin, port-register and scan figures
come from the project's own checks on the same layout (``make eco-own-checks``, R61). The ECO added
201 cells and removed 129 near the register port and left the outline, the pins and the grid as
they were, so every view figure differs from release 1.1's level by under 2 ps except the resets'
setup requirement. Release 1.5.1's notes, for the layouts of runs R30, R41, R48 and R55, are in
its release commit 623e0bb, and release 1.1's and release 1.0's notes, for the layouts of runs R24
and R14, in their release commits 5d77b90 and 10bcb11.

Hand-off set
------------

``make eco-handoff`` writes release 1.2's set from the ECO's final layout into
``build/adccal_eco/handoff`` (``make handoff`` writes release 1.1's into ``build/adccal/handoff``).
It checks the timing models against flat timing of the block, and lists every file with its size and
SHA-256 in ``MANIFEST.txt``, together with the commit that it was built from and whether the tree
held uncommitted changes. Take the set from one run only, and compare the manifest's hashes when you
copy it. The GDS is written with zero time stamps in its library and structure headers, so a rebuild
from the same layout gives the same GDS hash.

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
``adccal_shift_TT.lib``,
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

The abstract is 308.934 × 63.45 µm (19,602 µm²), around a core of 306.774 × 61.29 µm. The strip is
laid out in the order of the data flow, from west to east: the register port's fence, lanes 0 to
3, the bank column with both waveform banks and the corrected snapshot, the spur region with the
correlator, level estimator, register file, sequencer, synthesizer and the table, and the timing
estimator with the raw snapshot against the east edge.

Place the block with its south edge facing the converter and its north edge facing the
down-converter, unrotated (R0), since a mirrored block would reverse the lanes' order along the
edges. Lane k of ``in_data`` enters over the k-th quarter of the datapath region, and lane k of
``out_data`` leaves over the same quarter, so the converter's and the down-converter's lanes line
up with the block's without crossing. Every ``in_data`` and ``out_data`` pin has its port buffer
within 5 µm and its register within 10 µm of the pin (ADCCAL specification, Floorplan). In the
layout of run R61 the farthest port buffer is 1.68 µm from its pin on ``in_data`` and 1.41 µm on
``out_data``, and the farthest register 2.44 µm and 2.30 µm. ``core_clk`` enters at the middle of
the south edge. The register port, its clock, the resets and the scan pins are on the west edge.
The east edge has no pins.

The tables in this section and under Port timing are written by ``scripts/view_figures.py`` from
the hand-off set.

=====  ====  ======  =======  ======  =================  ==========================
edge   pins  inputs  outputs  layer   span (µm)          pin shape (µm)
=====  ====  ======  =======  ======  =================  ==========================
west   98    57      41       M4      17.616 .. 49.128   0.084 × 0.024
south  50    50      0        M5      6.864 .. 154.488   0.024 × 0.084 (``core_clk``
                                                         0.024 × 0.5)
north  65    0       65       M5      6.72 .. 85.416     0.024 × 0.084
=====  ====  ======  =======  ======  =================  ==========================

Spans run along the edge, y on the west edge and x on the south and north edges. No pin shape
reaches past the outline.

The block routes signals on M2 to M7 and its power grid on M9, with M5 and M8 straps only over
the macros, so the top's signals route around it. Keep the top's cells 2 µm clear of the outline
(the halo that the block keeps around its own macros), so that the top's wires can reach the M4 and
M5 pins.

Power
-----

VDD has 42 straps and VSS 43 straps on M9, 1.6 µm wide at a 7.2 µm pitch for each net, alternating
between the two nets and running the height of the core (y from 1.04 to 62.41 µm). They are the
block's supply pins. Connect the top's grid to them on M9 or above. Inside the block every M1 and
M2 followpin rail rises to each M9 strap by a via stack, and no strap runs on M5 to M8 outside the
macros.

The specification allows 3% of static IR drop on each rail for the whole path from the chip's
supply to the cells. Fed at its own M9 straps as ideal sources, the block drops 0.69% (4.81 mV) on
VDD and 0.77% (5.4 mV) on VSS, both worst at the waveform bank ``u_wave/u_bank1`` (run R61, with
the workload's activity and 2.5 mW for each waveform bank and 1.5 mW for each other memory). That
leaves 2.31% on VDD and 2.23% on VSS for the chip's grid down to the block's straps.

The workload run gives an estimated 39.83 mW at TT (23.63 mW of it in the memories, whose power is
what their Liberty and the specification's figures state, so it is an estimate).

Clocks
------

``core_clk`` is the converter's word clock at 1.0 GHz, and ``reg_clk`` the register-port clock at
100 MHz, asynchronous to it. Both must run while their resets are held. The trees are built in the
block. The sign-off timing measures the mean insertion delay at the registers below, a skew of
23.1 ps across ``core_clk``'s registers at SS and a worst clock slew of 24.4 ps at TT (run R61).
The project's port-register check on R61's layout gives the range at the registers that meet the
ports. Their skew is 18.9 ps (SS) and 8.7 ps (FF) on ``core_clk``, and 0.8 ps (SS) and 0.9 ps (FF)
on ``reg_clk``. The check counts 115 ``core_clk`` port registers, because the first stage of the
ECO's synchroniser of ``reg_rst_n`` is one.

==========  =========  =========  =========================  =========================
clock       mean, SS   mean, FF   port registers, SS         port registers, FF
==========  =========  =========  =========================  =========================
core_clk    199.0 ps   120.6 ps   193.8 to 212.7 ps          118.3 to 127.0 ps
reg_clk     63.7 ps    39.8 ps    63.1 to 64.0 ps            39.3 to 40.2 ps
==========  =========  =========  =========================  =========================

That check reads the hand-off SPEF and takes each register's clock arrival midway between its
early and late arrival, as the sign-off timing does, so its latest port register agrees with the
sign-off's within 0.1 ps at SS and FF. The sign-off's port-skew check puts every port register of
``core_clk`` within 13.8 ps of the mean in the table at SS and 6.3 ps at FF.

The models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, at each
table's first point:

========  ======  ======  ======  ======  ======
clock     corner  edge    early   late    spread
========  ======  ======  ======  ======  ======
core_clk  SS      rise    171.59  227.93  56.34
reg_clk   SS      rise    49.76   53.96   4.20
core_clk  FF      rise    102.53  139.17  36.64
reg_clk   FF      rise    32.87   35.68   2.81
========  ======  ======  ======  ======  ======

Balance the top's converter and down-converter clocks to this latency, or add the hold delay that
the input requirements below ask for.

Port timing
-----------

The port budgets of the block's constraints are 400 ps of input delay and 450 ps of output delay
on the sample ports, and 5 ns each way on the register port, all counted from the clock arrival at
the register nearest the mean of the tree. In the sign-off timing of run R61 at SS the block meets
them with 352.0 ps on ``out_data`` and 394.3 ps on ``out_valid``. The sign-off lists each register
by its worst path, and the worst setup path into every sample register starts at the core reset's
synchroniser (``u_core_reset.reset_second``), so it gives no setup slack for ``in_data`` or
``in_valid`` themselves. ``in_valid`` has at least the 153.4 ps of the worst of those registers.

The models carry the following requirements and clock-to-output times, in ps at each table's first
point (no transition and the pin's own load), the worst port of each group. A setup or hold
requirement counts from the clock pin's edge, so it includes the insertion delay above.

==========  ======  ============  ===========  ============  ===========
inputs      clock   setup at SS   hold at SS   setup at FF   hold at FF
==========  ======  ============  ===========  ============  ===========
in_data     core    -10.17        88.71        -28.02        74.81
in_valid    core    185.41        68.10        81.92         64.58
reg_*       reg     324.85        10.00        144.35        16.20
scan_in     both    41.23         112.08       13.38         83.81
resets      both    46.67         none         15.18         none
==========  ======  ============  ===========  ============  ===========

===========  ======  ================  ================
outputs      clock   late / early, SS  late / early, FF
===========  ======  ================  ================
out_data     core    328.57 / 296.26   184.10 / 168.18
out_valid    core    289.83 / 272.69   170.81 / 161.85
reg_*        reg     227.03 / 174.93   113.74 / 92.71
scan_out     both    387.93 / 197.96   211.14 / 105.60
===========  ======  ================  ================

The scan ports' figures come from the shift models. The functional constraints cut hold on the
resets, so the functional models carry no hold check there. At SS the input pins' capacitance is
0.6005 to 0.6544 fF on ``in_data``, 0.6147 fF on ``in_valid``, 1.017 to 5.6888 fF on the register
port, 3.4594 to 7.8953 fF on the resets and 1.1314 to 6.0444 fF on ``scan_in``. The resets' setup
requirement is 46.67 ps at SS, against 39.72 ps for release 1.1's level on its release 1.6
layout, because in release 1.2 ``reg_rst_n`` also reaches the core side's synchroniser of it.

Timing models
-------------

Each model is written in a session of its own with one corner loaded, from the block's constraints
without driving cells, so that no driver is counted into the arcs from the clock ports. The models
carry late and early clock-to-output arcs (the early ones marked by an ``sdf_cond``), setup and hold
arcs against the clock pins, and the clock tree's insertion delay.

The setup and hold arcs already hold the block's derates. The clock-to-output arcs do not, so time
the instance with the same ``set_timing_derate -early 0.95 -late 1.05`` as the block. Without it,
the setup and the hold slack of every output come out about 5% of the clock-to-output delay too
large.

The kit has one set of extraction rules, and the sign-off timing extracts the layout once and uses
that SPEF at SS, TT and FF. ``adccal.spef`` is extracted the same way and matches the sign-off's
SPEF line for line apart from its date, coupling capacitances included. The timing models are
written from this SPEF. The project's timing checks find 105 of 63,196 nets without parasitics,
and the sign-off finds parasitics on every one of the 63,089 nets that have a load, so the nets
without parasitics drive nothing.

The port delays in the block's constraints count from the clock arrival at the register nearest
the mean of the tree, named by ``-reference_pin``. That register differs from corner to corner, so
the constraints are written for each mode and corner.

What the views leave out or estimate
------------------------------------

- The memories have typical Liberty only. Every path that touches one, in the block and in the
  models, is timed with that view and a 10% derate, so treat those figures as estimates.
- The kit's fakeram macros have no layout, so the GDS holds them as empty cells. Fill them from
  the macro library's GDS.
- A model pin is one lumped capacitance. Every ``in_data`` pin meets its port buffer within
  1.68 µm, so that capacitance is at most 0.6544 fF at SS and the wire behind it is short. With a
  ``BUFx4`` at each input, as the block's constraints assume, the models read 1.17 ps less hold
  slack and at most 1.00 ps more setup slack than flat timing on ``in_data`` at SS. The models are
  therefore not optimistic in hold there, and release 1.0's advice of 6 ps of extra hold margin no
  longer applies.
- In functional mode the resets are bound from the pin to the first synchroniser stage by a
  1,000 ps maximum delay that ignores clock latency. A Liberty check counts from the clock pin, so
  with ideal edges the models give ``core_rst_n`` 172.82 ps (SS), 129.37 ps (TT) and 104.83 ps
  (FF) more setup slack than that bound has. The flat block meets the bound at SS with 584.1 ps
  to spare on ``core_rst_n``, 823.8 ps on ``reg_rst_n`` into its own synchroniser and 855.8 ps
  into the core side's (run R61).
- Release 1.2's shift-mode constraints bound ``reg_rst_n`` to the core side's synchroniser by
  6,000 ps from the pin's 5,000 ps input delay, also ignoring clock latency, so the shift models
  give ``reg_rst_n`` 167.54 ps (SS), 128.43 ps (TT) and 106.39 ps (FF) more setup slack than that
  bound has, and the model check leaves the resets' setup unjudged in shift mode too.
- ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no model times them.
  Keep them static at the top, as the interface requires.
- The layout tool leaves path exceptions with ``-through`` or ``-to`` out of a model. The block's
  only such exceptions are those between its two clocks, which no port path takes.

Model check
-----------

``make check-timing-models`` (part of ``make handoff``) times a wrapper that holds one instance of
the model, and the flat netlist with its SPEF, with the same constraints and clocks, in each mode at
SS, TT and FF. Each run reads the cells' Liberty of its corner and the memories' typical view,
which is their only one. For every port it compares the worst setup and hold slack, which gives
the difference in the setup and hold requirement of an input and in the late and early
clock-to-output delay of an output. The port budgets count from the clock port's edge on both
sides, because the wrapper has no inner register to refer to.

Two runs are judged. Both use the constraints that the models were written from, without driving
cells, so that each arc is compared from the port itself: one with ideal edges at the ports, and
one with a 50 ps transition at every input, which reads the models' tables away from their first
row. A difference over 5 ps fails, as does a missing or unreadable report, a port with a path in
the block and no arc in the model or the reverse, and a port that no mode times. The bound stays
inside the 8 ps hold uncertainty of both clocks and is a tenth of the fault that
``make check-timing-models-fails`` plants (50 ps on the late clock-to-output arc of ``out_valid`` in
the SS and the TT model). A third run with the constraints' ``BUFx4`` port drivers is reported
without a bound.

The tables give the largest difference in each port group as setup / hold, model minus flat in ps,
over both modes. A positive figure is optimism of the model. The scan ports are timed in shift mode
only, and the resets' figures are those of shift mode, because their functional-mode bound is not
judged. The tables below are the check of release 1.1's level, ``make handoff`` on its release 1.6
layout (run R62). Release 1.2's check, ``make eco-handoff`` on R61's layout (R62), passed with its
largest judged difference +1.34 ps on ``scan_in[7]`` in shift mode at TT, and every group but the
resets within 0.05 ps of the tables. It leaves the resets' setup unjudged in both modes, because
release 1.2 bounds them without clock latency in shift mode too.

With ideal edges:

============  ==============  ==============  ==============
group         SS              TT              FF
============  ==============  ==============  ==============
in_data       +0.01 / +0.00   +0.01 / +0.00   +0.01 / +0.00
in_valid      +0.00 / +0.00   +0.00 / +0.00   +0.00 / +0.00
out_data      -0.65 / +0.01   -0.32 / +0.01   -0.12 / +0.01
out_valid     -0.36 / +0.00   -0.24 / -0.01   -0.09 / +0.00
reg inputs    -0.01 / +0.00   +0.01 / +0.00   -0.01 / +0.00
reg outputs   -0.22 / -0.01   -0.12 / -0.01   -0.10 / -0.01
scan          -0.48 / -0.14   -0.36 / -0.02   -0.42 / -0.06
resets        +0.00 / +0.00   +0.00 / +0.00   +0.00 / +0.00
============  ==============  ==============  ==============

With 50 ps transitions:

============  ==============  ==============  ==============
group         SS              TT              FF
============  ==============  ==============  ==============
in_data       -0.10 / +0.14   -0.08 / +0.12   -0.06 / +0.09
in_valid      -0.09 / +0.12   -0.06 / +0.09   -0.06 / +0.08
out_data      -0.52 / -0.10   -0.22 / -0.09   -0.04 / -0.07
out_valid     -0.24 / -0.10   -0.14 / -0.08   +0.00 / -0.06
reg inputs    +0.73 / +0.06   +0.71 / +0.05   +0.70 / +0.05
reg outputs   -0.16 / -0.06   -0.07 / -0.05   -0.05 / -0.04
scan          +1.36 / -0.24   +1.39 / -0.14   +1.35 / -0.13
resets        +1.38 / -0.08   +1.38 / -0.05   +1.38 / +0.03
============  ==============  ==============  ==============

With the constraints' port drivers, not judged:

============  ==============  ==============  ==============
group         SS              TT              FF
============  ==============  ==============  ==============
in_data       +1.00 / -1.17   +0.90 / -1.12   +0.79 / -0.98
in_valid      +0.99 / -1.15   +0.90 / -1.06   +0.79 / -0.94
out_data      -1.62 / +0.85   -1.39 / +0.88   -1.08 / +0.80
out_valid     -1.35 / +0.83   -1.31 / +0.86   -1.04 / +0.80
reg inputs    -0.62 / -0.60   -0.55 / -0.51   -0.41 / -0.48
reg outputs   -0.74 / +0.43   -0.66 / +0.42   -0.64 / +0.42
scan          -1.57 / -1.08   -1.48 / +1.18   -1.26 / +0.97
resets        -0.60 / +0.34   -0.68 / +0.43   -0.64 / +0.29
============  ==============  ==============  ==============

The largest judged difference is +1.39 ps, on ``scan_in[7]`` in shift mode at TT with 50 ps
transitions, and the same port reads +1.36 ps at SS and +1.35 ps at FF. ``scan_in[0]`` and
``core_rst_n`` in shift mode read up to +1.38 ps. Every other judged difference stays under 0.8 ps,
and the largest in functional mode at TT is +0.71 ps on ``reg_wdata[29]``. With the port drivers
every group stays within 1.62 ps of flat timing, apart from the resets' functional-mode bound, and
``in_data`` no longer shows the hold optimism of release 1.0, because each sample pin now meets
its buffer at the pin.

Resets
------

At power-up, assert both resets from the start and keep each asserted for at least three cycles
of its own clock, with the clock running. From release 1.2 you can then release them in any order,
or together: the core side takes no register access until the port's reset has cleared the
port's request. Both must be asserted from power-up, because a port reset that is first asserted
after the core side has left its reset comes too late to tell a random power-up request from a real
one. After power-up, either reset can be applied on its own at any time, or both together, for at
least three cycles of its own clock. Release 1.1 required ``core_rst_n`` to stay low until three
``reg_clk`` cycles after ``reg_rst_n`` was asserted.

Test
----

Scan is full, with eight chains: ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``core_clk``
and chain 7 on ``reg_clk``. In R61's layout chain 0 holds 1,181 flip-flops, chain 3 holds 1,185
(release 1.2 added the three flip-flops of the block on register requests there), chains 1, 2 and 4
to 6 hold 1,182 each and the register-port chain 86, which makes 8,362 in all. Raise ``test_mode``
and ``scan_en`` to shift, with both clocks at 10 ns. The scan flip-flops have only an inverted
output, so a chain may invert its data, as ``scripts/scan_chains.py`` reports for each chain. Chains
0 and 3 invert their data and the other six pass it in phase. Chain 3 passes it in phase in release
1.1's level. With ``test_mode`` low every ``scan_out`` is held low.

Latency
-------

The latency from ``in_data`` to ``out_data`` is fixed at 14 ``core_clk`` cycles, in every mode of
the estimator and through every commit, which the down-converter relies on to align the four
channels of the transceiver.

The 1.1 GHz grade
-----------------

Release 1.3 adds ``adccal_1g1``, the same block closed for a ``core_clk`` of 909 ps (1.1 GHz), for a
channel that runs its converter at 4.4 GS/s. It drops into release 1.2's place: the same function,
latency and resets, the same abstract of 308.934 × 63.45 µm, every pin on the same layer at the
same place and in the same order, and the same 42 VDD and 43 VSS straps on M9, which the sign-off's
frozen check compares with release 1.2's layout (run R61). Its hand-off set comes from
``make grade-handoff``, in ``build/adccal_1g1/handoff``, with the same files and names as release
1.2's. The figures below are R61's, the port-register figures the own checks' on the same layout,
and the model figures those of ``make grade-handoff`` (R62).

Timing. Use the grade's own models and constraints, which time ``core_clk`` at 909 ps with the
same 30 ps and 8 ps of uncertainty, the sample ports with the same 0.40 ns and 0.45 ns budgets and
the register port with the same 5 ns. The grade's testbench runs ``reg_clk`` at ten core periods,
9.09 ns, and its constraints time ``reg_clk`` there too. The crossings between the clocks are
bounded to 909 ps.

Clocks. The grade's tree is built anew from the same buffer cells. Its clock-tree stage holds the
port registers' mean arrival at that of release 1.2's layout up to release 1.5.1 (203.6 ps at SS
and 125.2 ps at FF), which its own check bounds within 5 ps. Release 1.6's layout of release 1.2
has its port registers 7.1 ps earlier than the grade's at SS, so balance a top against the grade's
own models:

===============================  =================  =================
``core_clk``                     SS                 FF
===============================  =================  =================
port registers' mean, grade      204.6 ps           127.1 ps
port registers' mean, 1.2        197.5 ps           120.9 ps
port registers' range, grade     197.6 to 227.3 ps  122.7 to 139.1 ps
all registers' mean, grade       200.1 ps           122.6 ps
all registers' mean, 1.2         199.0 ps           120.6 ps
===============================  =================  =================

The port registers spread wider than in release 1.2 (29.7 ps at SS against 18.9 ps), because some
of their leaves were sized or delayed to hold the mean. The port budgets count from the mean over
all registers, which the models carry as the insertion delay, and which is 1.1 ps later at SS.
``reg_clk``'s mean at the port registers is 59.2 ps at SS and 36.6 ps at FF.

Power. At the workload the grade draws an estimated 44.2 mW at TT, 63.1 mA at 0.7 V, against
39.8 mW (56.9 mA) for release 1.2; 25.9 mW of it is the memories' (their figures scaled to
1.1 GHz: 2.75 mW for each waveform bank and 1.65 mW for each other memory), and 0.72 mW is leakage.
Fed at its own M9 straps as ideal sources, the grade drops 0.75% (5.27 mV) on VDD and 0.85%
(5.92 mV) on VSS, both worst at the waveform bank ``u_wave/u_bank1``, against 0.69% and 0.77% for
release 1.2. That leaves 2.25% on VDD and 2.15% on VSS of the 3% for the chip's grid down to the
block's straps. 10.5% of the grade's cells are SLVT.

Timing models. ``make grade-handoff`` checked the grade's models against flat timing of its
netlist and SPEF in both modes at SS, TT and FF: every judged difference is within 1.10 ps
(``scan_in[0]`` in shift mode at SS, with 50 ps transitions), under the 5 ps bound, with the
resets' setup left unjudged as for release 1.2.


The low-power variant
---------------------

Release 1.4 adds ``adccal_lp``, release 1.2's block at 1.0 GHz with each memory's clock gated to
the cycles in which the memory is accessed. It is a drop-in for release 1.2 in the same way as the
grade: the same function, latency and resets, the same abstract, pins, pin order and M9 straps,
which the sign-off's frozen check compares with release 1.2's layout. Its hand-off set comes from
``make lp-handoff``, in ``build/adccal_lp/handoff``, with the same files and names as release 1.2's.
The figures below are from its sign-off and the own checks on the same layout (run R61), and the
model figures from ``make lp-handoff`` (R62).

Timing. Use the variant's own models. Its constraints are release 1.2's: ``core_clk`` at 1.0 ns,
``reg_clk`` at 10 ns, the same port budgets and crossing bounds. Setup at SS is +24.2 ps and hold
at FF +10.4 ps.

Clocks. The variant's tree is built anew from the same buffer cells, and its clock-tree stage holds
the port registers' mean arrival at that of release 1.2's layout up to release 1.5.1 (203.6 ps at
SS and 125.2 ps at FF), as the grade's does:

===============================  =================  =================
``core_clk``                     SS                 FF
===============================  =================  =================
port registers' mean, variant    201.2 ps           125.8 ps
port registers' mean, 1.2        197.5 ps           120.9 ps
port registers' range, variant   189.6 to 214.2 ps  118.6 to 134.3 ps
all registers' mean, variant     192.7 ps           118.5 ps
all registers' mean, 1.2         199.0 ps           120.6 ps
===============================  =================  =================

The port registers spread wider than in release 1.2 (24.6 ps at SS against 18.9 ps), because some
of their leaves were sized to hold the mean. The mean over all registers, which the models carry
as the insertion delay and from which the port budgets count, is 6.3 ps earlier at SS than release
1.2's. Each memory's clock pin lands within 6.4 ps of the mean of the registers that feed and read
it at SS, TT and FF, with at most 24.9 ps of slew at TT, so the memories' read and write timing is
that of their registers. ``reg_clk``'s mean at the port registers is 62.1 ps at SS and 38.5 ps at
FF.

Power. At the workload the variant draws an estimated 30.4 mW at TT, 43.4 mA at 0.7 V, against
39.8 mW (56.9 mA) for release 1.2, so four copies draw 121.6 mW where release 1.2's draw 159.3
mW. The memories' clock pins draw 3.81 mW of it, against 13.45 mW. The saving rests on the
memories' Liberty, which charges clock-pin energy on every edge whether or not the memory is
enabled; a memory whose real idle edges cost less saves less. Fed at its own M9 straps as ideal
sources, the variant drops 0.53% (3.68 mV) on VDD and 0.59% (4.13 mV) on VSS, both worst at the
waveform bank ``u_wave/u_bank0``, against 0.69% and 0.77% for release 1.2.

Test. In test mode the memories stay disabled, as in release 1.2, and their clocks are stopped at
the gates. Scan does not reach the memories or their gates.

Timing models. ``make lp-handoff`` wrote the variant's models one corner to a session and checked
them against flat timing of its netlist and SPEF in both modes at SS, TT and FF: every judged
difference is within 1.32 ps (``scan_in[0]`` in shift mode at SS, with 50 ps transitions), under
the 5 ps bound, with the resets' setup left unjudged as for release 1.2. The models carry
``core_clk``'s insertion delay, rising edge at each table's first point, as 164.08 to 206.44 ps at
SS and 103.02 to 131.09 ps at FF, against release 1.2's 171.59 to 227.93 ps and 102.53 to 139.17
ps: the variant's earliest and latest registers lie closer together (42.36 ps apart at SS against
56.34 ps).

The 2:1 derivative
------------------

Release 1.5 adds ``adccal_2to1``, release 1.4's block for a 2:1 slot. Its function, latency,
resets, constraints, port budgets and test mode are release 1.4's, and its netlist is the
variant's synthesized netlist. Its abstract, pins, supply straps, clock trees and timing models are
its own, so a top must take its views from ``make 2to1-handoff`` (``build/adccal_2to1/handoff``,
the same files and names as release 1.4's). The figures below are from its sign-off and own checks
(run R61) and its hand-off set (R62), beside the variant's from the same runs.

Outline and pins. The abstract is 197.64 × 98.82 µm (19,531 µm², aspect 2.000) around a core of
195.48 × 96.66 µm. Place it unrotated with its south edge facing the converter, as the strip.

=====  ====  ======  =======  ======  ===================  ======================
edge   pins  inputs  outputs  layer   span, derivative     span, release 1.4
=====  ====  ======  =======  ======  ===================  ======================
west   98    57      41       M4      28.752 .. 70.152 µm  17.616 .. 49.128 µm
south  50    50      0        M5      7.872 .. 98.856 µm   6.864 .. 154.488 µm
north  65    0       65       M5      7.776 .. 57.144 µm   6.72 .. 85.416 µm
=====  ====  ======  =======  ======  ===================  ======================

Each lane's samples enter and leave over its own 13 µm quarter, lane 0 at the west. The register
port's 79 pins lie in order between y = 40.9 and 48.3 µm, beside the register-port fence (y 38.9
to 60.2 µm). The core reset, ``test_mode``, ``scan_en`` and scan chains 0 to 3 lie just below it,
chains 4 to 7 just above. ``core_clk`` enters at the middle of the south edge (x = 98.844 µm).
Every ``in_data`` and ``out_data`` pin has its port buffer within 2.25 µm and its register
within 4.0 µm (R61's layout). The east edge has no pins.

Power. VDD and VSS each have 27 straps on M9, 1.6 µm wide at a 7.2 µm pitch for each net,
alternating and running the core's height (y from 1.04 to 97.78 µm). Connect the top's grid to
them on M9 or above. At the workload the derivative draws an estimated 30.1 mW at TT, 43.1 mA at
0.7 V, against 30.4 mW (43.4 mA) for the variant. Fed at its own M9 straps as ideal sources, it
drops 0.53% (3.68 mV) on VDD and 0.59% (4.12 mV) on VSS, both worst at the waveform bank
``u_wave/u_bank0``, as the variant does (0.53% and 0.59%).

Clocks. The derivative's trees are built anew, and its port registers keep the arrival that the
tree gives them. Its clocks arrive later than the variant's, by 6.5 ps at the port registers and
11.5 ps over all registers at SS:

===================================  =================  =================
``core_clk``                         SS                 FF
===================================  =================  =================
port registers' mean, derivative     207.7 ps           125.5 ps
port registers' mean, variant        201.2 ps           125.8 ps
port registers' range, derivative    202.9 to 211.0 ps  121.6 to 129.0 ps
all registers' mean, derivative      204.2 ps           123.5 ps
all registers' mean, variant         192.7 ps           118.5 ps
===================================  =================  =================

The port registers spread over 8.1 ps at SS against 24.6 ps in the variant, and the sign-off puts
each within 6.8 ps of the mean over all registers. ``reg_clk``'s mean at the port registers is
57.5 ps at SS and 35.5 ps at FF. Each memory's clock pin lands within 2.4 ps of the mean of the
registers that feed and read it at SS and within 6.3 ps at FF, with at most 25.0 ps of slew at TT.
The models carry ``core_clk``'s insertion delay, rising edge at each table's first point, as
172.90 to 200.63 ps at SS and 107.25 to 124.73 ps at FF, against the variant's 164.08 to 206.44 ps
and 103.02 to 131.09 ps.

Timing models. ``make 2to1-handoff`` wrote the derivative's models one corner to a session and
checked them against flat timing of its netlist and SPEF in both modes at SS, TT and FF: every
judged difference is within 0.99 ps (``scan_in[5]`` in shift mode at TT with 50 ps transitions,
the model optimistic), under the 5 ps bound, with the resets' setup left unjudged as for the
variant.

Changes after tape-out. The block carries no spare cells, because cells that drive nothing would
break the requirement that every cell serves the function. A fix after tape-out therefore changes
base layers as well as metal, for the derivative as for the other releases.
