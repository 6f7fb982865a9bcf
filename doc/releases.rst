Release notes
=============

ADCCAL is released by commit. From release 1.2 to release 1.5.1 each release kept the levels of
the one before it and rebuilt their layouts byte for byte. Release 1.6 mends the RTL that every
level is built from and lays all five levels out again, with their outlines and pins unchanged.

=======  ===========  ================================================================  ==========
release  commit       what it is                                                        runs
=======  ===========  ================================================================  ==========
1.6      efaf1e3      three port faults mended in every level, all five laid out again  R61 to R64
1.5.1    623e0bb      release 1.5's five levels with short documents and the CI fix     R59, R60
1.5      ef29224      the 2:1 derivative ``adccal_2to1`` in a 197.64 × 98.82 µm die     R52 to R58
1.4      ad753bc      the low-power variant ``adccal_lp`` beside release 1.2            R44 to R51
1.3      dbd695d      the 1.1 GHz grade ``adccal_1g1`` beside release 1.2               R33 to R43
1.2      132e6fd      resets in any order at power-up, an ECO on release 1.1's layout   R27 to R32
1.1      5d77b90      area recovery, 53,765 cells in a die of 19,602 µm²                R17 to R26
1.0      10bcb11      the first signed-off layout, 58,126 cells in a die of 20,608 µm²  R01 to R16
=======  ===========  ================================================================  ==========

Building a release
------------------

You build a release from a fresh clone of this repository with an empty build folder. Check out
the release's commit and run ``make signoff``, which builds every level of that release to GDS,
signs each one off and runs the project's own checks on it. The hand-off set of a level (views,
GDS and the timing-model check) comes from its own target.

.. code-block:: text

   git checkout efaf1e3 && make signoff && make 2to1-handoff   # release 1.6, every level's hand-off target too
   git checkout 623e0bb && make signoff && make 2to1-handoff   # release 1.5.1, also for release 1.5's levels
   git checkout ef29224 && make signoff && make 2to1-handoff   # release 1.5 (its make ci stops, see below)
   git checkout ad753bc && make signoff && make lp-handoff     # release 1.4, the variant
   git checkout dbd695d && make signoff && make grade-handoff  # release 1.3, the grade
   git checkout 132e6fd && make signoff && make eco-handoff    # release 1.2
   git checkout 5d77b90 && make signoff && make handoff        # release 1.1
   git checkout 10bcb11 && make signoff && make handoff        # release 1.0

From release 1.2 on, ``make signoff`` also builds and signs off the earlier levels that the
release keeps (release 1.1's layout, the ECO on it, the grade, the variant and the derivative), so
one run rebuilds the whole release. The hand-off targets of the earlier levels stay in each
release (``make handoff``, ``make eco-handoff``, ``make grade-handoff``, ``make lp-handoff``).

Release 1.6
-----------

Release 1.6 mends three faults at the register port and the sequencer in the RTL that every level
is built from (specification, Register port mends; ``runs/r19_release_1_6.rst``). A write of
``RUN``, ``ONCE`` and ``APPLY`` together no longer runs a round after ``RUN`` is cleared, a table
read is granted or refused once, in the cycle that issues it, and a read met by a core reset
returns a value that its register held, steady when the port captures it. All five levels were
laid out again by their own flows from the mended RTL, in the outlines and with the pins of their
last releases, and signed off (R61).

=====================  =========================================================================
item                   change
=====================  =========================================================================
RTL                    the three mends (1673356), eight flip-flops more and no cycle of an access
                       changed outside resets
cases                  ``limits``, ``reg_reset`` and ``core_reset`` extended by a part for each
                       fault, which fails on the RTL before the mends (5cf936d)
pins                   release 1.1's level reads release 1.2's pin table and the derivative a
                       table from release 1.5's layout (9425152)
variant's clock tree   memory clock cells held through repair and sized in the ECO round (a92bd6c)
ECO                    the frozen list of removed gates written from the new ECO run (129 gates)
locked limits          a planned size of 50,000 cells in all four limits files (8821524)
documents              the window of a core reset before ``reg_ack``, eleven statements a reader
                       needed, and the mends in the specification and interface (0c68f64,
                       532c9b5)
=====================  =========================================================================

Release 1.6 is commit efaf1e3. Build it with ``make signoff``, then any level's hand-off target.

Runs
~~~~

=====  ====================================================================================
run    what it did
=====  ====================================================================================
R61    ``make signoff SIGNOFF_ARGS=--record`` on the five new layouts: five SIGNOFF PASS, every
       own check passing (the ECO's after its stale hand-off SPEF was rebuilt)
R62    the five hand-off targets on R61's layouts, each passing its timing-model check
R63    ``make signoff`` on a fresh clone of efaf1e3 with an empty build folder, 57 minutes:
       five final DEFs byte for byte R61's, five SIGNOFF PASS, every own check passing
R64    ``.ci/run`` with an empty HOME on a clean clone of efaf1e3: PASS in 21 minutes 24 s
=====  ====================================================================================

Scripts that release 1.6 no longer runs stay in the tree: ``flow/pins.tcl`` placed release 1.1's
pins and ``2to1/flow/pins.tcl`` the derivative's. Both run at commit 623e0bb.

Pictures
~~~~~~~~

The pictures in ``runs/`` are drawn from release 1.6's layouts (R61): ``floorplan.png`` and
``layout.png`` from the ECO's, and the ``_1g1``, ``_lp`` and ``_2to1`` pictures from the other
levels'. The pictures of earlier releases are in their commits.

Open items
~~~~~~~~~~

- The locked planned size of 100,000 cells, twice the requirement's 50,000, is closed: the locked
  limits say 50,000 and the size check passes at every level (R61).
- The cases show each fault as a wrong value or word in a simulation without delays. The mixed bits
  that a read data reloaded as the port captures could give in the layout are not simulated, and
  the crossing's bound is the argument that they no longer occur. Open.
- On the RTL before the mends the ``limits`` run stops at its tenth error, before the second part
  of fault 1's case, which was seen failing only in a scratch case of its own. Open.
- ``make eco-spef`` treats the ECO's final database as old, so in a build folder that keeps an
  earlier ECO layout the hand-off SPEF and the own checks that read it are stale (R61). A fresh
  build folder is not affected. Open.
- The variant's ECO round reads the derivative's ``2to1/flow/memory_trim.tcl``. Open.
- The base's shift-mode setup is +220 ps against release 1.1's +403 ps, not traced to a path. Open.
- The release bars (``signoff run --release``) were not run on release 1.6's layouts; R61 and R63
  are sign-off runs without them. Open.
- Release 1.6's figures replace those of the earlier releases' open items where R61 measured them:
  54,039 synthesized cells at the base (53,893 at the ECO and the grade, 54,342 at the variant and
  the derivative), hold at FF +8.3 ps at the base and the ECO, the grade's setup +16.6 ps, the
  ECO patch of 177 gates, and 26 to 27 of 30 mutants. The README lists the open items with these
  figures.

Release 1.5.1
-------------

Release 1.5.1 changes no layout. It carries release 1.5's five levels with the fix that lets
``make ci`` pass (5c5f317), a short README and these notes. Build release 1.5's levels from this
commit rather than from ef29224, whose own ``make ci`` stops.

=====================  =========================================================================
item                   change
=====================  =========================================================================
derivative's netlist   takes release 1.4's synthesis log, cell counts and stages with the netlist,
                       which CI's log check and the equivalence proof read (5c5f317)
README                 short, with one picture, the status, one targets table, the releases, the
                       folders, the tools and the main commands
release notes          this page, with every release's figures, pictures and open items
=====================  =========================================================================

Its commit is 623e0bb, and its runs are recorded in ``runs/r18_release_1_5_1.rst``.

=====  ====================================================================================
run    what it did
=====  ====================================================================================
R59    ``make signoff`` on a fresh clone of 623e0bb with an empty build folder, 1 hour 38
       minutes: all five final DEFs byte for byte R57's (3541d74b…, 142eaba1…, 78a8ce30…,
       537924fb…, 8c6dfba1…), SIGNOFF PASS at every level (28, 30, 29, 29 and 28 passed),
       every own check passing, and the five hand-off targets passing their timing-model
       checks, the derivative's set equal to the working checkout's file by file
R60    ``.ci/run`` with an empty HOME on a clean clone of 623e0bb: PASS in 25 minutes 49 s
=====  ====================================================================================

The README's targets table gives R59's figures for the five levels. They equal those of the runs
that recorded each level wherever both measured the same way (Figures by level).

Open items
~~~~~~~~~~

Release 1.5.1 adds no open item. It closes release 1.5's CI gap (see Release 1.5). Every other
item listed under releases 1.0 to 1.5 as open stays open.

Release 1.5
-----------

Release 1.5 (commit ef29224) adds the 2:1 derivative, ``adccal_2to1``, beside releases 1.2 to 1.4,
which stay as they were. The derivative is release 1.4's block for a chip floorplan that gives each
of the four channel blocks a 2:1 slot. It keeps the same RTL, testbench, constraints and
synthesized netlist (equal by SHA-256 to release 1.4's), the same function, clocks, port budgets
and targets, and the same edges. Its die is 197.64 × 98.82 µm (aspect 2.000, 19,531 µm², 52.73%
at the start), with its own floorplan, pins, power grid and clock tree (specification, 2:1
derivative; ``runs/r17_release_1_5.rst``). Its outline is judged against its own 2:1 target, which
the specification states for this level only. The requirement's 5:1 strip is met by releases 1.1
to 1.4 and not by this level. The raw snapshot memory is mirrored so that its clock pin faces the
logic, and the ECO round sizes each memory's clock gate and hang buffer on the routed wires so that
its clock pin lands at its registers' latency.

Runs
~~~~

=====  ====================================================================================
run    what it did
=====  ====================================================================================
R52    first floorplan and placement of release 1.4's netlist in the 2:1 outline
R53    clock-tree tries for the raw snapshot's clock pin
R54    the committed flow, with the memory clock cells sized in the ECO round
R55    ``signoff run --record`` on R54's layout: SIGNOFF PASS, 28 passed, every own check
       passing on the same layout (``make 2to1-own-checks``)
R56    the release bars on the same layout: SIGNOFF PASS, 29 passed, record 18 of 18, and
       ``make 2to1-handoff`` passing its timing-model check at SS, TT and FF in both modes
R57    ``make signoff`` on a fresh clone of ef29224 with an empty build folder, 1 hour 48
       minutes: all five layouts byte for byte, five SIGNOFF PASS, every own check passing
R58    ``.ci/run`` with an empty HOME on a clean clone of 5c5f317: PASS in 22 minutes 19 s
=====  ====================================================================================

``make signoff`` rebuilds every release's layout from a clean checkout to GDS, three at a time at
their own thread counts. These are release 1.1's layout, the ECO on it (``signoff/adccal_eco.toml``),
the grade in ``build/adccal_1g1``, the variant in ``build/adccal_lp`` and the derivative in
``build/adccal_2to1`` (``signoff/adccal_2to1.toml``). It then runs the sign-off command and the
project's own checks on the five levels, three at a time. The own checks that passed in R55 are
scan shift, the four-state reset check and every clock gate's enable after reset in all three
release orders, SLVT share, starting utilization, the port registers' skew, the update loops, the
memories' clock latency and slew, the floorplan with the derivative's outline and fence, and the
workload simulation in which every memory is clocked in exactly its accesses. The derivative's
function checks are release 1.4's on the same RTL, which CI runs for the variant. CI also runs the
derivative's lock, design and early checks and its flow through global placement with the
equivalence proof.

Release 1.5's commit ef29224 stops in ``make ci``, because the derivative's CI flow found no
synthesis log beside release 1.4's netlist, which it copied alone. Its ``make signoff`` does not
read that log, so R57 passed on it. Build release 1.5's levels from release 1.5.1.

Pictures
~~~~~~~~

.. image:: ../runs/floorplan_2to1.png
   :alt: The 2:1 derivative's floorplan, drawn the same way

The 2:1 derivative's final layout, drawn as the strip's picture under Release 1.2. The regions
keep the strip's order, each taller and narrower, the register-port fence is a red rectangle on
the west edge with the register port's pins beside it, and every 42 µm macro stands against the
north edge, the raw snapshot at the east edge mirrored so that its clock pin faces the logic. Its
routed layout is ``runs/layout_2to1.png``.

Open items
~~~~~~~~~~

- Release 1.5's commit ef29224 stops in ``make ci``: the derivative's CI flow found no synthesis
  log beside release 1.4's netlist, which it copied alone. 5c5f317 copies the log, cell counts and
  synthesis stages with the netlist and changes no layout; CI passes from it (R58).
  Closed in release 1.5.1 (R60). The gap stays in ef29224, so build release 1.5's levels from
  release 1.5.1.
- The derivative is not a 5:1 strip: it meets its own 2:1 target, which the specification states
  for this level only, and the requirement's strip stays met by releases 1.1 to 1.4 alone. Open.
- The derivative's setup at SS is +23.6 ps, inside the timing estimator's high-pass filter
  (``u_timing.u_highpass.sample_line[10][1]`` into ``gen_stage[5].partial[23]``), against release
  1.4's +22.6 ps; its update loops have +58.8 ps against +60.6 ps, and the paths into the lanes
  +19.0 ps by the flow's own extraction. Open.
- The derivative's hold repair placed 1,511 buffers against release 1.4's 1,254: its ECO round
  added 303 in functional mode and 33 in shift mode, where release 1.4's added 210 and 16. This
  record did not trace which registers the extra buffers guard. Open.
- The derivative's raw snapshot memory is mirrored top to bottom and stands 0.024 µm lower than
  the others, 0.036 µm under the core's top, so that its mirrored M4 pins land on their tracks.
  Open.
- The derivative's clock-tree step leaves the raw snapshot's and the table's clock pins about
  15 ps late on the routed wires. The ECO round sizes each memory's clock gate (up to ICGx4, LVT
  for two of them) and hang buffer on the extracted wires, which puts every memory within 4.6 ps of
  its registers at SS and 6.5 ps at FF; the choice is made at SS alone. Open.
- The derivative's register-port pins lie at the pin layer's minimum spacing over the lower third
  of the fence's rows (y 40.9 to 48.3 µm against a fence of 38.9 to 60.2 µm), because the pin
  placer packs an ordered group. The floorplan check judges their edge, not their place along it.
  Open.
- The derivative's grid is the strip's, laid over the new outline by the same script and widths,
  and its IR drop was judged at sign-off alone (R55), not on the placed design first. Open.
- ``make signoff`` judges three levels at a time; on the fresh clone (R57) the machine's memory in
  use peaked at 40.6 GB of 47 GB, so five at once were not tried. Open.
- The derivative's own checks run on release 1.4's RTL for the memory clock and the four-state
  checks, and its function checks (bench, coverage, mutants) are release 1.4's, which CI runs on
  the same RTL; its sign-off runs them again on its own. Open.

Release 1.4
-----------

Release 1.4 (commit ad753bc) is the low-power variant ``adccal_lp`` beside release 1.2. It is
release 1.2's patched RTL with a clock gate on each memory's clock, laid out anew at 1.0 GHz in
release 1.2's outline, pins, pin order and M9 straps (specification, Low-power variant;
``runs/r16_release_1_4.rst``). At the workload it draws an estimated 30.4 mW at TT against release
1.2's 39.8 mW. Its power figures are estimates on the memories' Liberty, which charges clock-pin
energy on every edge.

Runs
~~~~

=====  ====================================================================================
run    what it did
=====  ====================================================================================
R44    release 1.2's sign-off power grouped by kind, the variant's "before" column
R45    the variant's synthesis, 53,836 cells
R46    the committed flow after the clock-tree tries
R47    its sign-off, stopped where the netlist readers refused a buffer and its net of one
       name
R48    sign-off of the same layout with the nets renamed: every check passed but the record,
       which had no row yet (the variant's figures in Figures by level)
R49    the layout rebuilt in an empty build folder and signed off with ``--record``: SIGNOFF
       PASS, 29 passed, frozen passing
R50    the release bars: SIGNOFF PASS, 30 passed, record 18 of 18, and ``make lp-handoff``
       passing its timing-model check
R51    ``make signoff`` on a fresh clone of ad753bc with an empty build folder, 3 h 15 min:
       four layouts byte for byte, four SIGNOFF PASS, every own check passing
=====  ====================================================================================

Pictures
~~~~~~~~

.. image:: ../runs/floorplan_lp.png
   :alt: The low-power variant's floorplan, drawn the same way

The low-power variant's final layout, drawn as the strip's picture under Release 1.2, with the
macros, regions, fence and pins of release 1.2. Its routed layout is ``runs/layout_lp.png``.

Open items
~~~~~~~~~~

- The variant's power saving rests on the memories' Liberty, which charges 1.345 pJ on every clock
  edge whether or not the memory is enabled. The variant's 30.4 mW and release 1.2's 39.8 mW are
  both estimates on that model, and a memory whose idle edges cost less saves less. Open.
- The waveform bank being read is clocked before the first commit too, although its data is not
  used then. A gate closed there would save about 1.4 mW more on the workload and is not built.
  Open.
- No register clock gates were added beside the units'. The register groups that would qualify
  (16 or more registers on an ungated clock whose outputs rarely change) draw 1.0 mW in all, the
  largest 0.078 mW (``make lp-register-groups``), and the goal is met by 2.6 mW without them. Open.
- The variant's clock-tree stage feeds every memory gate through a feed buffer from a tree net
  chosen by the memories' latency, one of them the net that also feeds three units' clock gates.
  Its corrected-snapshot memory lands 8.5 ps before its registers' mean at SS, near the 10 ps
  bound. The choice is made on the clock-tree stage's estimates and checked on the hand-off SPEF.
  Open.
- The variant's mean ``core_clk`` arrival over all registers, which its models carry and the port
  budgets count from, is 213.7 ps at SS and 130.9 ps at FF, 10.0 and 7.1 ps later than release
  1.2's, while the port registers' own mean is within 0.7 ps of release 1.2's. Their spread from
  the sign-off's mean is 13.3 ps at SS (bound 50 ps), against 3.1 ps in release 1.2. Open.
- The variant's synthesis gave 53,836 cells, 595 more than release 1.2's for five new gates; the
  difference is the synthesis taking another course through the changed netlist (R45). Open.
- The variant's hold repair placed 1,254 buffers against release 1.1's 1,156, at the higher
  margins of 10, 10 and 8 ps. Review findings LP-2 and LP-3 were taken as stated; LP-1's case was
  reproduced for the far memories (R46). Open.

Release 1.3
-----------

Release 1.3 (commit dbd695d) is the 1.1 GHz grade ``adccal_1g1`` beside release 1.2, for a
converter bin at 4.4 GS/s. It is release 1.2's patched RTL, testbench and synthesis laid out anew
for a 909 ps core clock in release 1.2's outline, pins, pin order and M9 straps (specification,
1.1 GHz grade; ``runs/r15_release_1_3.rst``). Its setup figures are against 909 ps.

Runs
~~~~

=====  ====================================================================================
run    what it did
=====  ====================================================================================
R33    synthesis against 909 ps, over the area budget and not carried on
R34    the first layout of release 1.2's netlist at 909 ps
R35    sign-off of R34, failed on pins, the bench's register-clock period and power
R36    port leaves one size up
R37    pins from a table written from release 1.2's final layout
R38    the port registers' arrival held at the clock-tree stage
R39    the committed flow and its sign-off, failed on the scan enable's slew alone
R40    slew repair tried on R39's routed database
R41    the committed flow with the slew repair, ``--record``: SIGNOFF PASS, 29 passed, every
       own check passing (``make grade-own-checks``)
R42    the release bars: SIGNOFF PASS, 30 passed, record 18 of 18
R43    ``make signoff`` on a fresh clone of dbd695d with an empty build folder, 2 h 31 min:
       three layouts byte for byte, three SIGNOFF PASS, every own check passing
=====  ====================================================================================

Pictures
~~~~~~~~

.. image:: ../runs/floorplan_1g1.png
   :alt: The 1.1 GHz grade's floorplan, drawn the same way

The 1.1 GHz grade's final layout, drawn as the strip's picture under Release 1.2. The macros,
regions, fence and pins are release 1.2's, and the cells are placed anew. Its routed layout is
``runs/layout_1g1.png``.

Open items
~~~~~~~~~~

- The 1.1 GHz grade closes with +16.0 ps of setup at SS (``u_timing.derivative_line`` into
  ``u_timing.odd_term``) and +48.2 ps on the update loops (own check; +53.6 ps on the hand-off
  SPEF), against +20.9 and +58.3 ps at 1.0 GHz for release 1.2. Hold is +10.4 ps at FF, with
  1,603 hold buffers against release 1.1's 1,156. Open.
- The grade's clock-tree stage holds the port registers' mean arrival by sizing their leaves or by
  a tree buffer ahead of a leaf, so their spread at SS is 21.9 ps from the registers' mean in the
  sign-off (bound 45.5 ps, 5% of the period), against 3.1 ps in release 1.2. The sign-off's mean
  over all ``core_clk`` registers, which the port budgets count from, is 190.7 ps at SS and 115.2 ps
  at FF, 13.0 and 8.6 ps earlier than release 1.2's (203.7 and 123.8 ps); the port registers
  themselves are within 2.6 ps of release 1.2's by the own check. Open.
- The grade's testbench makes ``reg_clk`` from ten core periods, so the grade times the register
  port at 9.09 ns rather than the specification's 10 ns. Open.
- The grade's synthesis is release 1.2's, against 1.0 ns; synthesized against 909 ps the RTL
  exceeded the area budget (R33). Its function checks are release 1.2's: the grade's sign-off draws
  its own mutants (26 of 30, 16 of 20) but lists no fault, because its RTL and testbench are the
  ECO's, whose two faults run under ``signoff/adccal_eco.toml``. Open.
- The grade's ``in_valid`` reaches its farthest register 189.8 µm from the pin, judged by its tree,
  with +118 ps at SS. Open.
- Review findings GR-1, GR-3 and GR-5 of the grade were taken as stated; only GR-2 and GR-4 were
  reproduced (R37, R33). Open.

Release 1.2
-----------

Release 1.2 (commit 132e6fd) is the functional ECO on release 1.1's signed-off layout that frees
the release order of the two resets at power-up (specification, Resets and Release 1.2 ECO;
``runs/r14_release_1_2.rst``). The register port gains a two-flop synchroniser of the
``reg_rst_n`` pin on ``core_clk`` and a block on register requests. The frozen design's RTL,
testbench, constraints and scripts stay as they are, so ``make`` still rebuilds release 1.1's
layout byte for byte. The changes are patches in ``eco/``, applied to a copy, and the layout change
is ``eco/patch_layout.tcl`` on release 1.1's final database, signed off with
``signoff/adccal_eco.toml``. No item was pending, so there is no ``signoff/pending`` or
``tb/pending``.

Runs
~~~~

=====  ====================================================================================
run    what it did
=====  ====================================================================================
R27    renewed the hand-off views of release 1.1's layout: the GDS with fixed header times,
       the timing models checked at TT, and the port-register check on the sign-off's clock
       arrival (``runs/r13_views.rst``)
R28    three ECO layouts on a scratch build folder, with the flow's own timing
R29    the first sign-off of the ECO, failed on a shift-mode path from ``reg_rst_n`` into the
       new synchroniser
R30    ``--record`` after the ECO's shift constraints bounded that path: SIGNOFF PASS, every
       own check passing (``make eco-own-checks``)
R31    the release bars: SIGNOFF PASS, record check passing
R32    ``make signoff`` on a fresh clone of 132e6fd with an empty build folder: release 1.1's
       final DEF and the ECO's layout byte for byte, both SIGNOFF PASS, every own check passing
=====  ====================================================================================

Pictures
~~~~~~~~

.. image:: ../runs/floorplan.png
   :alt: ADCCAL floorplan: macros, regions, register-port fence, placed cells and pins

The picture shows release 1.2's final layout without wiring. The five macros are outlined in green,
the plan's five regions (register, datapath, bank column, spur, timing) are framed in white, and
the register-port fence is the red strip at the west edge. Registers are coloured by unit: the
register port red, the register file and sequencer yellow, the lanes blue, the timing estimator
orange, the snapshots, correlator and level estimator purple, and the table and synthesizer teal.
Other logic is grey, and the pins are the white marks outside the edges. The strip follows the data
flow from the lanes at the west to the timing estimator and its raw snapshot at the east. The
routed layout is ``runs/layout.png``.

Open items
~~~~~~~~~~

- The block's hold term (kept on until the synchronised request is low) matters only when the
  pin's synchroniser settles a cycle ahead of the request's. Zero-delay simulation cannot show
  that at a legal port reset of three cycles, so the bench stands it in with a port reset of two
  ``reg_clk`` edges, shorter than the specification allows. Open.
- In RTL simulation release 1.1 passes the four-state reset check with the core released first,
  because an ``if`` on an unknown request takes its ``else`` branch; only its netlist shows the
  unknown outputs (``make eco-reset-x-fails`` keeps that run as a listed miss). Open.
- The ECO's patch copies each changed register input's whole fan-in cone back to registers and
  ports, so it holds 174 gates where 88 would do if frozen gates were reused. Reusing them cost
  the update loops 50 ps, because they took the new loads (R28). Open.
- Release 1.2's shift constraints bound the port reset pin's path into the new synchroniser by
  6 ns from the pin's 5 ns input delay, and the timing models' check leaves the resets' setup
  unjudged in shift mode as it does in functional mode. Open.

Release 1.1
-----------

Release 1.1 (commit 5d77b90) recovers area at the same function, because the requirement asks for
about 50,000 cells against release 1.0's 58,126 (specification, RTL freeze;
``runs/r11_area_recovery.rst`` and ``runs/r12_release_1_1.rst``). The RTL changed in two places,
the window's lane copies and the high-pass filter's form, and synthesis runs at a higher effort.
The testbench, the model and the cases did not change, and the output stays bit-exact with the
model. The outline was derived again from the new synthesis (53,765 cells) and frozen with it, a
die of 308.934 × 63.45 µm (19,602 µm², 52.99% at the start). The strip follows the data flow from
the lanes at the west to the timing estimator at the east, each sample pin's port buffer and
register stand at the pin, and the power grid's straps are on M9 with M8 over the macros.

Runs
~~~~

=====  ====================================================================================
run    what it did
=====  ====================================================================================
R17    synthesis of release 1.0's RTL with the unit table, 58,126 cells
R18    synthesis at high effort, 54,775 cells (kept)
R19    window samples held only where read, 54,563 cells (kept)
R20    differentiator products without their constant bits, 54,900 cells (dropped)
R21    high-pass filter in direct form, 53,765 cells (kept)
R22    one table-product datapath shared by the correlator and the synthesizer, 52,156 cells
       (dropped, its mutant draw missed the bar)
R23    sign-off and the own checks on the first layout of the new outline, every check passing
       but the record
R24    ``signoff run --record`` on the same layout: SIGNOFF PASS, 28 passed, die-area goal met
R25    the release bars on R24's layout: SIGNOFF PASS, 29 passed, record 18 of 18
R26    ``make signoff`` on a fresh clone of 5d77b90 with an empty build folder: R24's final DEF
       byte for byte, SIGNOFF PASS, every own check passing
=====  ====================================================================================

Its picture is the strip's, under Release 1.2, whose layout is release 1.1's with the ECO's cells
added.

Open items
~~~~~~~~~~

- The design has 53,765 synthesized cells against the requirement's about 50,000. Three area
  changes were kept and two dropped (``runs/r11_area_recovery.rst``). The timing estimator holds
  38% of the cells, because the filtered reference that the requirements ask for (DR-10) needs 18
  constant multipliers and three gradient products at one sample a cycle, and 11 differentiator
  taps are the fewest that meet the image limit (DR-17). Sharing one table-product datapath
  between the correlator and the synthesizer saved 1,609 more cells, but its mutant draw missed
  the bar with a survivor that no stimulus can reach, so it is held out (R22). Open. Release 1.0
  listed the same item at 58,126 cells.
- The update loops' margin is +58.3 ps at SS in release 1.2 (+58.4 ps in release 1.1), on a
  timing-coefficient update, against +64.4 ps in release 1.0. Open.
- The grid's rail stacks run from M2 to M9 at every M9 strap, so they take about 10% of the
  vertical tracks on M3, M5 and M7, against 7.5% for release 1.0's grid. M8 lies only over the
  macros, because it runs parallel to the rails and cannot reach them. Open.
- ``in_valid`` reaches every lane and one register of the pipe control at 159 µm from its pin. It is
  judged by its buffer tree, not by a distance, and passes with 139 ps. Open.
- The hand-off GDS carries the time it was written in its library and structure headers, so its
  hash differs from build to build. Closed in release 1.2 by R27, which writes the headers with
  zero times so that the same DEF gives the same GDS in every build.
- The TT timing model is written but not checked against flat timing, and the shift mode has no
  TT model. Closed in release 1.2 by R27, which checks the models at SS, TT and FF in both modes.

Release 1.0
-----------

Release 1.0 (commit 10bcb11) is the first signed-off layout. Its RTL is complete at full size and
frozen at commit 7e8b538 with DIFF_TAPS = 11 and the filtered reference of the timing estimator
(specification, RTL freeze). Its outline is frozen with it and held by the flow, a die of
316.71 × 65.07 µm (20,608 µm², core at 52.86% at the start) for 58,126 synthesized cells. The
register port is fenced into the register region at the west edge (``runs/r08_port_fence.rst``).

Runs
~~~~

=============  ============================================================================
run            what it did
=============  ============================================================================
R01            synthesis at 7 to 15 differentiator taps (``runs/r01_sizing.rst``)
R02 to R04     lane guides, the shift-mode register acknowledge and the first placements
R05 to R08     the first sign-offs at 11 and 13 taps, with ``--record`` and from a clean
               checkout, before the second review
R09 to R12     the filtered reference at 13 and 11 taps, signed off with ``--record`` and
               from a clean checkout
R13, R14       the register-port fence and the frozen outline; R14 ``--record`` gave SIGNOFF
               PASS with the die-area goal met
R15            the release bars on R14's layout: SIGNOFF PASS, 29 passed, record 18 of 18
R16            ``make signoff`` on a fresh clone of 10bcb11 with an empty build folder: R14's
               final DEF byte for byte, SIGNOFF PASS, every own check passing
=============  ============================================================================

Its picture is ``runs/floorplan.png`` as that commit holds it (``git show
10bcb11:runs/floorplan.png``), drawn with the plan's four regions of that release. Later releases
redrew the file from their own layouts.

Open items
~~~~~~~~~~

The items below were first listed at release 1.0. Those still open are given in their present
wording, the ones closed since in release 1.0's wording with the release and run that closed them.

- The design has 58,126 synthesized cells against the requirement's about 50,000. Release 1.1
  took it to 53,765 (R21, R24) and the item stands open under Release 1.1.
- The outline was derived again after the filtered reference, so the die grew from 301.86 × 62.10
  to 316.71 × 65.07 µm after the first RTL freeze. It is now frozen and held by the flow. No longer
  applies from release 1.1, whose outline was derived from its own synthesis and frozen with it
  (R24).
- Only the macros, the pins and the register-port fence bind the placer. The lanes are not fenced
  into their quarters (fences cost up to 200 ps at placement, ``runs/r02_lane_guides.rst``), and
  units cross the plan's region edges. The timing estimator takes both ends of the strip. Closed
  in part by release 1.1, whose strip follows the data flow with the timing estimator at the east
  end alone (R23, ``runs/r12_release_1_1.rst``). The lane guides are still off in every level and
  no run since has judged the units against the region edges, so the rest stays open.
- The sample input registers lie up to 158 µm from their pins, and some ``in_data`` pins reach
  their port buffer over a wire of up to 13.5 fF. The 400 ps budget is met with room, but the
  timing models then read a few ps of hold optimism with a real driver (``doc/integration.rst``).
  Closed in release 1.1 by R23, where every port buffer stands within 1.81 µm and every register
  within 2.76 µm of its pin, which the floorplan check holds.
- At power-up the core reset must be held until the port's reset has acted (specification,
  Resets); a gate-level four-state simulation shows unknown outputs when it is released first.
  Closed in release 1.2 by R30, which releases the resets in any order (four-state check in
  three orders).
- On one loud tone whose c1 and c2 images lie in the high-pass stopband, c1 and c2 are barely
  observable. At a timing step shift of 14 the rounding of their small gradients lets them drift
  by about 40 LSB a round (``dr3_offsets`` run, second part). Step shifts of 15 to 18 leave them
  in place. Open.
- A spur weight is a phase against the word count, which restarts at every core reset. Weights
  saved before a reset cancel the spur after it only if the reset ends at the same phase of the
  spur's period (ADCCAL interface, Programming). Open.
- Hold at FF is met by +8.5 ps, on a scan input of the high-pass filter's sample line, which leaves
  little room at a top level. Open (release 1.0 had +8.4 ps).
- The sign-off ``rtl`` check rests part of the registers' next states on random simulation rather
  than proof; ``equiv`` proves the final netlist equal to the synthesized one. Open.
- IR drop is fed over the block's M9 straps as ideal sources; no bump positions were given. Open.
- Eight mutants survive (listed in the sign-off report): the release's seven (the synthesizer's
  clock-gate test pin, ``runs/r07_synth_gate_mutant.rst``; a memory enable that changes no output
  in functional mode; redundant table-owner logic; two lost resets of registers that are always
  loaded before use; a lost and an inverted reset of the derivative line) and an inverted reset of
  the high-pass filter's sample line, whose samples reach no update before the line refills. The
  draw over release 1.2's patched RTL is the same, and it drew no mutant in the new block logic,
  so the overall bar is met with no margin (26 of 30) and the block is tested by the bench's two
  reset cases and the ECO's two faults alone. Open (release 1.0 had seven survivors).
- The planned size in the locked limits is 100,000 cells, twice the requirement's 50,000, so the
  sign-off size check would accept up to 150,000 synthesized cells. Open.
- The memories' GDS cells are empty and their timing is typical only, derated by 10%. Open.

Figures by level
----------------

This is the table that the README carried up to release 1.5, moved here whole. Release 1.5.1
changes no layout, so the columns of release 1.1, the ECO (release 1.2), the grade, the variant
and the derivative stand for it too.

Release 1.2's figures are from run R30 (sign-off of the ECO's layout, and the own checks on the
same layout, ``make eco-own-checks``), with the timing models from ``make eco-handoff`` on it.
The 1.1 GHz grade's figures are from run R41 (sign-off of the grade's layout, and the own checks
on the same layout, ``make grade-own-checks``), with the timing models from ``make grade-handoff``
on it; its setup figures are against 909 ps.
The low-power variant's figures are from run R48 (sign-off of the variant's layout, and the own
checks on the same layout, ``make lp-own-checks``), which R49 rebuilt in an empty build folder and
recorded with the same figures, with the timing models from ``make lp-handoff`` on it (R50). Its
power figures are estimates on the memories' Liberty, which charges clock-pin energy on every edge.
The 2:1 derivative's figures are from run R55 (sign-off of the derivative's layout with
``--record``, and the own checks on the same layout, ``make 2to1-own-checks``), with the timing
models from ``make 2to1-handoff`` on it. Its outline row is judged against its own target, a 2:1
die at 53% start, which the specification states for this level; the requirement's 5:1 strip is
not its target. Its setup is reported against release 1.4's and not gated on it.
Release 1.1's figures are from run R24 (sign-off) and R23 (own checks on the same layout), and
release 1.0's from run R14, unless the row says otherwise. Figures on the memories' pins rest on
their typical-only Liberty with a 10% derate, and are estimates.

=============================  ===========================  =====================  ======================  ======================  ==========================  ==========================  ============================
target                         specification                release 1.0 (R14)      release 1.1 (R24)       release 1.2 (R30)       1.1 GHz grade (R41)         low-power variant (R48)     2:1 derivative (R55)
=============================  ===========================  =====================  ======================  ======================  ==========================  ==========================  ============================
core clock, setup at SS, OCV   1.0 GHz, 30 ps uncertainty   +25.6 ps               +20.9 ps                +20.9 ps                +16.0 ps at 909 ps          +22.6 ps                    +23.6 ps
hold at FF                     8 ps uncertainty             +8.4 ps                +8.5 ps                 +8.5 ps                 +10.4 ps                    +11.0 ps                    +10.2 ps
shift mode, both clocks        10 ns                        +376 ps setup          +403 ps setup,          +406 ps setup,          +428 ps setup,              +521 ps setup,              +692 ps setup, +10.2 ps hold
                                                                                   +8.5 ps hold            +8.5 ps hold            +10.4 ps hold               +11.0 ps hold
register-port clock            100 MHz, asynchronous        met (crossings,        met (crossings,         met (crossings,         met (crossings, 909 ps      met (crossings,             met (crossings, 1 ns bound)
                                                            1 ns bound)            1 ns bound)             1 ns bound)             bound); timed at 9.09 ns    1 ns bound)
port budgets, outputs          0.45 ns at SS                +329 ps                +351 ps                 +352 ps                 +234 ps                     +354 ps                     +330 ps
``in_valid``                   0.40 ns at SS                +135 ps (flow)         +139 ps                 met (sign-off           +118 ps (own report,        +160 ps (flow, final        +216.5 ps (flow, final
                                                                                                           setup)                  hand-off SPEF)              layout)                     layout)
update loops, one cycle        own path group               +64.4 ps               +58.4 ps (R23)          +58.3 ps (own           +48.2 ps (own check)        +60.6 ps (own check)        +58.8 ps (own check)
                                                                                                           check)
throughput                     4 samples a cycle            4.0                    4.0 (bench)             4.0 (bench)             4.0 (bench)                 4.0 (bench)                 4.0 (bench)
latency                        at most 16 cycles            14                     14 (bench)              14 (bench)              14 (bench), exactly 14      14 (bench), exactly 14      14 (bench), exactly 14
timing update delay            at most 14 edges             11 to 14               11 to 14 (by design)    11 to 14 (by design)    11 to 14 (by design)        11 to 14 (by design)        11 to 14 (by design)
outline                        5:1 strip at 53% start;      316.71 × 65.07 µm,     308.934 × 63.45 µm,     unchanged               unchanged (frozen           unchanged (frozen           own target, 2:1 die at 53%:
                               die at most 20,609 µm²       20,608 µm²             19,602 µm², 52.99%                              check), 52.71%              check), 52.99%              197.64 × 98.82 µm, 19,531
                                                                                                                                                                                           µm², aspect 2.000, 52.73%;
                                                                                                                                                                                           not the 5:1 strip
synthesized cells              about 50,000                 58,126                 53,765                  53,765 and the          53,241 (release 1.2's       53,836 (7,484.7 µm²)        53,836 (release 1.4's
                                                                                                           ECO patch (53,241       synthesis, 7,433.0                                      netlist, equal by SHA-256)
                                                                                                           resynthesized)          µm²)
placed cells                   —                            63,065                 57,557                  57,655                  57,776                      57,905                      58,167
cell area                      —                            9,134.8 µm²            8,469.8 µm²             8,475.3 µm²             8,475.5 µm²                 8,516.1 µm²                 8,526.9 µm²
signal and power layers        M1 to M7; M8 and M9          grid straps on M5 to   grid straps on M9,      unchanged               unchanged (M9 in the        unchanged (M9 in the        M2 to M7; new grid, straps
                                                            M9                     M8 over the macros                              frozen check)               frozen check)               on M9, M8 over the macros
static IR drop                 3% per rail                  1.12% VDD, 1.13% VSS   0.69% VDD, 0.77% VSS    0.69% VDD, 0.77% VSS    0.75% VDD, 0.85% VSS        0.53% VDD, 0.59% VSS        0.53% VDD, 0.59% VSS
SLVT share                     at most 35% of cells         0.0%                   0.0%                    0.0%                    12.2% (7,077 cells)         0.0%                        0.0%
clock-pin slew at TT           60 ps (kit's bar)            24.8 ps                25.0 ps                 25.0 ps                 24.0 ps                     24.3 ps; memory pins        25.4 ps; memory pins 29.4 ps
                                                                                                                                                               29.5 ps at most (own)       at most (own)
port-register skew             30 ps of the mean            4.9 ps SS, 3.3 ps FF;  4.0 ps SS, 2.9 ps FF;   3.1 ps SS, 3.4 ps FF;   21.9 ps SS, 14.8 ps FF;     13.3 ps SS, 6.9 ps FF;      5.4 ps SS, 6.3 ps FF; 0.6 ps
                                                            0.4 ps ``reg_clk``     0.4 ps ``reg_clk``      0.3 ps ``reg_clk``      0.6 ps ``reg_clk``          0.5 ps ``reg_clk``          ``reg_clk``
sample pins                    buffer 5 µm, register 10 µm  up to 158 µm (no       buffers 1.8 µm,         buffers 1.8 µm,         buffers 1.8 µm,             buffers 2.1 µm,             buffers 1.6 µm, registers
                                                            bound)                 registers 2.8 µm (R23)  registers 2.8 µm        registers 2.4 µm            registers 2.3 µm            2.4 µm
register-port registers        in the register region       within 33.8 µm         within 29.2 µm (R23)    within 29.2 µm          within 35.7 µm              within 32.4 µm              within 15.9 µm, inside the
                                                                                                                                                                                           fence
DRC, LVS, router markers       none beyond a stock block's  0, pass, 0             0, pass, 0              0, pass, 0              0, pass, 0                  0, pass, 0                  0, pass, 0
power, workload at TT          —                            40.8 mW                39.8 mW (23.6 mW        39.8 mW (23.6 mW        44.0 mW (25.9 mW            30.4 mW (14.0 mW            30.0 mW (14.0 mW memories,
                                                                                   memories)               memories)               memories, 0.73 mW leak)     memories, 0.67 mW leak)     0.67 mW leak)
coverage                       90% lines and branches       99.5%, 99.3%           99.5%, 99.3%            99.5%, 99.5%            99.5%, 99.5%                99.5%, 99.5%                99.5%, 99.5%
mutants                        85% of 30, 70% of 20         26 of 30, 17 of 20     26 of 30, 16 of 20      26 of 30, 16 of 20      26 of 30, 16 of 20          27 of 30, 16 of 20          27 of 30, 16 of 20
timing models against flat     within 5 ps per port         +4.45 ps worst         +1.21 ps worst          +1.24 ps worst          +1.41 ps worst              +1.38 ps worst              -0.49 ps worst
                                                                                   (``scan_in[0]``,        (``scan_in[0]``,        (``scan_in[7]``,            (``scan_in[0]``,            (``out_data[13]``, func,
                                                                                   ``make handoff``)       shift, TT)              shift, SS, 50 ps edges)     shift, TT, 50 ps edges)     SS); +0.43 ps most
                                                                                                                                                                                           optimistic
reset release at               free at power-up from        port first only        port first only;        any order: port first,  any order (own check        any order (own check        any order (own check
power-up                       release 1.2                                         core first shows        core first, together    on the grade's netlist)     on the variant's netlist)   on the derivative's netlist)
                                                                                   unknown outputs         (own check)
ECO frozen figures             0 moved, 0 resized, at       —                      —                       0 moved, 0 resized,     — (a new layout; pins,      — (a new layout; pins,      — (a new layout; no frozen
                               most 104 removed, 222                                                       104 removed, 202        pin order, outline and      pin order, outline and      table)
                               added, 600 rerouted                                                         added, 546 rerouted     M9 frozen: unchanged)       M9 frozen: unchanged)
port registers' mean clock     within 5 ps of release       —                      —                       203.6 ps SS, 125.2 ps   201.0 ps SS, 123.0 ps       203.9 ps SS, 125.9 ps       190.9 ps SS, 117.6 ps FF
arrival (own check)            1.2's (grade)                                                               FF (R30)                FF                          FF                          (reported, not bound)
hold repair buffers            —                            —                      1,156 (R24)             1,156 and the ECO's     1,603                       1,254                       1,511
                                                                                                           repair buffers
update loops, hand-off SPEF    own path group               —                      —                       —                       +53.6 ps (own report)       —                           —
power by group at TT,          memories' fixed figures,     —                      —                       9.50, 13.45, 0.68;      10.45, 14.78, 0.68;         9.50, 3.81, 0.68;           9.50, 3.81, 0.67;
mW                             their clock pins, their                                                     2.56; 7.71; 5.89; 0.03  2.86; 8.50; 6.63; 0.09      2.76; 7.71; 5.92; 0.03      2.46; 7.75; 5.78; 0.03
                               other pins and leakage;                                                     (R44, from R30)         (R42's report)
                               clock tree and gates;
                               registers; combinational;
                               cells' leakage
memories' clock duty           —                            100% each              100% each               100% each               100% each                   banks 54.3%, 46.5%;         as the variant (same RTL,
on the workload                                                                                                                                                raw 3.4%, corrected         own check)
                                                                                                                                                               6.8%, table 30.5%
memories' clock latency        within 10 ps, SS and FF      —                      —                       +11.0 to +40.6 ps SS,   —                           -8.5 to +4.0 ps SS,         +0.4 to +4.6 ps SS,
against their registers'       (variant)                                                                   +3.3 to +23.0 ps FF                                 -7.4 to +2.8 ps FF          -4.7 to +6.5 ps FF
                                                                                                           (own check, R48)
=============================  ===========================  =====================  ======================  ======================  ==========================  ==========================  ============================


Figures that no run record holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of this table and of the open items were compared with the run records in ``runs/``
and with ``runs/signoff.csv`` when they moved here. The ones below are held by no run record. They
stand as the README carried them, and the place where each is also written is given. Release
1.0's recorded figures are in the ``runs/signoff.csv`` of its commit 10bcb11 only, because the file
keeps one row for each level and release 1.1 replaced release 1.0's.

===================  ===========================================================================
column               figures held by no run record
===================  ===========================================================================
release 1.0 (R14)    outputs +329 ps and ``in_valid`` +135 ps (10bcb11's specification and
                     integration notes); throughput 4.0 and latency 14 (10bcb11's
                     ``runs/signoff.csv``); the outline 316.71 × 65.07 µm (specification); grid
                     straps on M5 to M9 (10bcb11's integration notes); clock-pin slew 24.8 ps, FF
                     skew 3.3 ps and coverage 99.5%, 99.3% (10bcb11's README only); LVS and
                     router markers (implied by its SIGNOFF PASS, only DRC 0 is recorded)
release 1.1 (R24)    shift-mode hold +8.5 ps (the records give hold at FF without a mode);
                     ``in_valid`` +139 ps, clock-pin slew 25.0 ps, FF skew 2.9 ps and memories
                     23.6 mW (5d77b90's integration notes); the outline 308.934 × 63.45 µm and
                     52.99% (specification, integration notes); SLVT 0.0%; ``reg_clk`` skew 0.4 ps
                     and register-port registers within 29.2 µm (README only)
release 1.2 (R30)    shift-mode hold +8.5 ps; SLVT 0.0% (the record says the check passed); clock-pin
                     slew 25.0 ps, FF skew 3.4 ps and sample pins 1.8 and 2.8 µm (integration
                     notes); ``reg_clk`` skew 0.3 ps and 29.2 µm (README only); memories' clock
                     latency +11.0 ps at the low end at SS and +3.3 to +23.0 ps at FF (README
                     only, the record holds the SS figures of the raw snapshot, the corrected
                     snapshot and the table)
grade (R41)          shift-mode hold +10.4 ps; the crossings' 909 ps bound (integration notes);
                     ``reg_clk`` skew 0.6 ps and 35.7 µm (README only); the corner SS of the
                     +1.41 ps model difference (named nowhere); the power by group (README only,
                     the record gives 44.0, 25.9 and 0.73 mW); memory clock duty 100%
variant (R48)        ``reg_clk`` skew 0.5 ps, sample pins 2.1 and 2.3 µm, register-port registers
                     within 32.4 µm (README only)
derivative (R55)     ``in_valid`` +216.5 ps, clock-pin slew 25.4 ps and ``reg_clk`` skew 0.6 ps
                     (README only); coverage 99.5%, 99.5% (recorded for the variant's run of the
                     same RTL); the model difference's port bit ``[13]`` and mode (README only);
                     the signal and power layers (integration notes)
every column         the timing update delay of 11 to 14 edges (by design, specification) and the
                     memories' 10% derate (specification, integration notes)
===================  ===========================================================================

Among the open items, these figures are held by no run record: ``in_valid`` at 159 µm, the grade's
189.8 µm and the 150,000 cells (README only); the 139 ps of ``in_valid`` (integration notes, a
release 1.2 figure); the step shift of 14, about 40 LSB a round and shifts of 15 to 18, and the
1.4 mW of the waveform bank (specification); the grade's 190.7 and 115.2 ps against 203.7 and
123.8 ps, and the variant's 130.9 ps with its 10.0 and 7.1 ps (integration notes); the
derivative's pins at y 40.9 to 48.3 µm in a fence of 38.9 to 60.2 µm (integration notes); and
that 7 and 9 taps miss the image limit (design review, DR-17). The derivative's worst setup path
into ``gen_stage[5].partial[23]`` is the sign-off report's. Its record names the flow's worst path,
into ``partial[28]`` at +16.6 ps.

R59's record now holds these figures of the levels that it rebuilt, measured on the same layouts:
release 1.1's and the ECO's shift-mode hold, clock-pin slew, FF skew, SLVT share, sample pins and
register-port registers, and release 1.1's ``in_valid`` (+138.9 ps); the grade's shift-mode hold,
``reg_clk`` skew, register-port registers and the corner SS of its +1.41 ps model difference; the
variant's ``reg_clk`` skew, sample pins and register-port registers; the derivative's clock-pin
slew, ``reg_clk`` skew, coverage, its model difference at ``out_data[13]`` in functional mode at
SS, and its worst setup path into ``partial[23]``. R59 counted ``in_valid`` from the sign-off's
timing tables, which gives the derivative +220.6 ps against the flow's +216.5 ps of this table, so
that figure stays without a run record of its own measure.

Commands
--------

Every make target of the repository, from the build of one stage to the hand-off of a level. The
README gives the main ones.

==================================  ========================================================================
command                             what it does
==================================  ========================================================================
``make ci``                         the test command: the bench, coverage, mutants, the generated cases, the
                                    same function checks on the ECO's patched copy and on the variant's
                                    (the derivative's RTL is the variant's), the grade's and the
                                    derivative's lock and design checks, and the flow through global
                                    placement with its checks, equivalence and the early sign-off, for the
                                    base, the grade, the variant and the derivative (from the variant's
                                    netlist), four flows side by side at four layout threads each
``make``                            synthesis, floorplan, scan, placement and the layout picture
``make cases``                      rewrites ``tests/cases`` from the model
``make signoff``                    rebuilds every release's layout to GDS, three at a time, then runs the
                                    sign-off command and the own checks on release 1.1's layout, the ECO,
                                    the grade, the variant and the derivative, three at a time with five
                                    threads each (``make base-signoff`` for release 1.1's layout alone)
``make views``                      writes the hand-off views (LEF, Liberty per mode and corner, netlist,
                                    SPEF, SDC per mode and corner)
``make handoff``                    gathers the GDS and the views in ``build/adccal/handoff``, checks the
                                    timing models against flat timing and writes the manifest
``make check-timing-models-fails``  shows the timing-model check failing on a model with a wrong
                                    arc and on spoilt reports
``make sizing``                     synthesizes at every accepted DIFF_TAPS and counts cells
``make floorplan-image``            draws ``runs/floorplan.png`` from the final layout
``make unit-table``                 counts cells, flip-flops and area per unit, and lists the largest
                                    operators
``make runs/layout.png``            copies the routed layout's picture into ``runs/``
``make eco-layout``                 applies the patches, synthesizes the patched RTL and builds the ECO
                                    on release 1.1's final layout in ``build/adccal_eco``
``make eco-signoff``                signs off the ECO's layout and runs its own checks (part of
                                    ``make signoff``)
``make eco-handoff``                the hand-off set and timing-model check from the ECO's layout
``make eco-bench-fails``            shows the ECO's testbench failing on release 1.1's RTL
``make eco-reset-x-fails``          shows release 1.1's netlist failing the reset check with the
                                    core released first
``make eco-final-image``            draws both pictures in ``runs/`` from the ECO's layout
``make grade-finish``               builds the 1.1 GHz grade's layout in ``build/adccal_1g1``
                                    (``grade-place``, ``grade-cts`` and so on stop at a stage)
``make grade-signoff``              signs off the grade's layout and runs its own checks (part of
                                    ``make signoff``)
``make grade-handoff``              the grade's hand-off set and timing-model check
``make grade-own-checks-fails``     shows the grade's own checks failing on faulty inputs
``make grade-path-classes``         worst setup slack by class of path on a stage of the grade
``make grade-images``               draws the grade's two pictures in ``runs/``
``make grade-pin-table``            writes the grade's pin table from release 1.2's final layout
``make lp-finish``                  builds the low-power variant's layout in ``build/adccal_lp``
                                    (``lp-place``, ``lp-cts`` and so on stop at a stage)
``make lp-signoff``                 signs off the variant's layout and runs its own checks (part of
                                    ``make signoff``)
``make lp-handoff``                 the variant's hand-off set and timing-model check
``make lp-own-checks-fails``        shows the variant's own checks failing on faulty inputs
``make lp-memory-clock``            simulates the workload and compares each memory's clock edges with
                                    its accesses
``make lp-path-classes``            worst setup slack by class of path on a stage of the variant
``make lp-power-groups``            power by group from a sign-off run (``POWER_RUN=`` another run)
``make lp-register-groups``         register groups that could take a clock gate of their own
``make lp-images``                  draws the variant's two pictures in ``runs/``
``make 2to1-finish``                builds the 2:1 derivative's layout in ``build/adccal_2to1`` from release
                                    1.4's netlist (``2to1-place``, ``2to1-cts`` and so on stop at a stage)
``make 2to1-netlist-check``         compares the derivative's netlist with release 1.4's by SHA-256
``make 2to1-signoff``               signs off the derivative's layout and runs its own checks (part of
                                    ``make signoff``)
``make 2to1-handoff``               the derivative's hand-off set and timing-model check
``make 2to1-floorplan-fails``       shows the floorplan check failing on a 359-row outline and on a sample
                                    register moved out of reach
``make 2to1-path-classes``          worst setup slack by class of path on a stage of the derivative
``make 2to1-images``                draws the derivative's two pictures in ``runs/``
==================================  ========================================================================
