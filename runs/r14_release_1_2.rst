Release 1.2: the resets in any order at power-up
================================================

Release 1.2 adds a block on register requests at the core side of the register port, so that the
two resets can be released in any order at power-up (specification, Resets). It is a functional
ECO on release 1.1's signed-off layout, whose final DEF (SHA-256 beginning 3541d74b) ``make`` still
rebuilds. The RTL, testbench and constraint changes are patches in ``eco/``, and the layout change
is ``eco/patch_layout.tcl`` on release 1.1's final database. Every run used four threads for the
flow and eight for the sign-off command.

The change
----------

The patched RTL adds a two-flop synchroniser of the ``reg_rst_n`` pin on ``core_clk`` and the flop
``access_blocked`` in the register port, and the register file takes the synchronised request only
while ``access_blocked`` is clear. Its synthesis gave 53,241 cells against release 1.1's 53,765:
synthesis is not incremental, so its netlist differs from the frozen one well beyond the change,
and the ECO copies only what the change needs.

``eco/patch_netlist.py`` found 3 new flip-flops and 48 register inputs that they reach through
gates: the register file's state, acknowledge, command write, address and data, and the enable of
its clock gate. The fan-in cones of those inputs make the patch.

Layout trials (R28)
-------------------

Three layouts were made on a scratch build folder before the committed script.

==========================================  ==========  ============  =============================
patch                                       setup (ps)  update loops  cause
==========================================  ==========  ============  =============================
88 gates, frozen gates reused by structure  +8.5        +8.5          a reused inverter of
                                                                      ``command_address[4]`` took
                                                                      the new muxes' loads (105 ps)
174 gates from registers, placed at the     -133.8      +58.2         the new select drove 43 muxes
mean of their connections                                             unbuffered across the file
174 gates, each beside the flip-flop it     +13.4       +58.3         (committed)
feeds, repair on the new nets alone
release 1.1's layout                        +13.4       +58.4
==========================================  ==========  ============  =============================

The setup figures are the flow's own, at SS with OCV and 30 ps, which reads about 7 ps worse than
the sign-off. Reusing a frozen gate adds the new loads to a net that frozen paths use, so the
script copies the cones back to registers and ports, and no frozen gate gains a load. The second
layout placed the new command muxes among their inputs, which put them up to 100 µm from the
flip-flops that they feed, and left the 43-way select to a single inverter. Placing every gate that
feeds a flip-flop beside it, and opening repair to the new nets alone (start cells and other nets
marked untouchable), moved setup from -115.7 to +13.9 ps before routing:

.. code-block:: text

   ECO: 3 flip-flops and 174 gates added, 48 register inputs moved
   ECO: 104 dead cells removed
   ECO: 274 nets open to repair
   ECO: setup -115.7 ps, hold 9.0 ps before repair
   ECO: setup 13.9 ps, hold 9.0 ps after repair
   ECO: 407 nets touched
   ECO: 245262 of 245865 fill cells put back
   ECO: 0 router markers

Repair added 25 buffers. The sweep removed 104 gates of the old cones. The router rerouted 546 nets
in all, the 407 that the ECO touched and 139 neighbours. These figures set the ECO's targets at
10% over the trial: at most 222 added cells and 600 rerouted nets.

First sign-off (R29)
--------------------

The first sign-off of the ECO's layout failed on slack in shift mode alone:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 314 s
           fail setup/shift/SS: -4.1591 ns (at least 0), reg_rst_n to u_port.u_port_reset_sync.sync_first$_DFF_P_/D

The shift constraints time the port's inputs, ``reg_rst_n`` among them, against ``reg_clk`` with
half a shift period, and bound every ``reg_clk`` to ``core_clk`` path to one core period. The new
synchroniser is the first ``core_clk`` flip-flop that the pin reaches. Every other check passed,
frozen included.

The first fix cut the path in shift mode, since the flip-flop loads from its scan input there. The
next whole run then failed the sign-off's check that every crossing is bounded, because a false
path overrides the bound:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 750 s
           fail crossings/shift: reg_clk to core_clk: no bound on the paths to u_port.u_port_reset_sync.sync_first$_DFF_P_/D

``eco/constraints.patch`` now bounds the path in the ECO's copy of the shift constraints, like
the crossings: ``set_max_delay 6000 -ignore_clock_latency`` from the pin to ``core_clk``, which is
the pin's input delay of half a shift period and one core period after it, with hold dropped. The
functional constraints already bound both reset pins to their first stages by one core period.

Sign-off with the record (R30)
------------------------------

With the shift-mode bound in place, ``signoff run signoff/adccal_eco.toml --record`` on the same
layout gave SIGNOFF PASS, 30 passed, with antenna, rebuilt, levels and record not applicable. Its
figures went into ``runs/signoff.csv`` under ``adccal_eco``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS adccal_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

=============================  ======================  ======================
figure                         release 1.1 (R24)       release 1.2 (R30)
=============================  ======================  ======================
setup at SS                    +20.9 ps                +20.9 ps
hold at FF                     +8.5 ps                 +8.5 ps
shift-mode setup at SS         +403 ps                 +406 ps
output budgets at SS           +351 ps                 +352 ps
``core_clk`` port skew, SS     4.0 ps                  3.1 ps
IR drop, VDD and VSS           0.69%, 0.77%            0.69%, 0.77%
power at TT                    39.8 mW                 39.8 mW
placed cells                   57,557                  57,655
cell area                      8,469.8 µm²             8,475.3 µm²
wire length                    298,732 µm              300,948 µm
cells added, removed           —                       202, 104
cells moved, resized           —                       0, 0
nets rerouted                  —                       546
mutants                        26 of 30, 16 of 20      26 of 30, 16 of 20
coverage                       99.5%, 99.3%            99.5%, 99.5%
=============================  ======================  ======================

The own checks passed on the same layout (``make eco-own-checks``): the scan shift through every
chain, the four-state reset check on the RTL and the netlist with the port released first, the
core released first and both together, the SLVT share, the starting utilization (52.71%), the
port-register clocks (``core_clk`` within 3.1 ps of the mean at SS), the update loops (+58.3 ps)
and the floorplan. ``make eco-handoff`` passed its timing-model check, with the largest judged
difference +1.24 ps on ``scan_in[0]`` in shift mode at TT. In shift mode the resets' setup is
not judged, because its bound is now latency-free as in functional mode.

Reset order on both releases
----------------------------

=========================================  =======================  =========================
test                                       release 1.1              release 1.2
=========================================  =======================  =========================
STEP write met by both resets              fails: STEP reads        passes: STEP reads its
(``reg_reset`` run)                        ``1f1f3f3f``             reset value
STEP write cut by a two-edge port reset    fails                    passes
four-state check, netlist, core first      fails (``reg_ack`` is    passes
                                           unknown from 130 ns)
four-state check, netlist, port first      passes                   passes
four-state check, netlist, both together   not run (no such order   passes
                                           in its testbench)
four-state check, RTL, core first          passes (listed miss)     passes
=========================================  =======================  =========================

``make eco-bench-fails`` runs the ECO's testbench on release 1.1's RTL under release 1.1's
configuration. The ``reg_reset`` run alone fails, first on
``STEP reads 1f1f3f3f, not its reset value 0: the write was performed after the core reset``. The
ECO's two faults take the block out of ``eco/rtl.patch`` and its hold term out, and each fails the
bench.

Release runs (R31, R32)
-----------------------

R31 ran ``signoff run signoff/adccal_eco.toml --release`` on R30's layout, which is the layout of
release 1.2 (commit 132e6fd): SIGNOFF PASS, 31 passed, with the record check matching 18 of 18
figures and antenna, rebuilt and levels not applicable.

R32 ran ``make signoff`` on a fresh clone of 132e6fd with an empty build folder and four threads.
It rebuilt release 1.1's final DEF byte for byte (SHA-256 beginning 3541d74b), and the ECO's final
DEF byte for byte as R30's (beginning 142eaba1). The fresh GDS of release 1.1's layout has the
same hash as the two builds of run R27 (beginning 4e44efbe).

.. code-block:: text

   SIGNOFF PASS adccal: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   Own checks passed: scan-shift reset-x vt-share start-utilization port-clock-skew update-loop-slack floorplan
   SIGNOFF PASS adccal_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   Own checks passed: scan-shift eco-reset-x vt-share start-utilization port-clock-skew update-loop-slack floorplan

The lock is not applicable outside the working checkout, where it passes for both configurations.
The ECO's record check matched 18 of 18. ``make eco-handoff`` in the same clone passed its
timing-model check, and its manifest names 132e6fd with a clean tree. Every file of the set,
the GDS included, hashes the same as the set built in the working checkout.

``.ci/run`` with an empty ``HOME`` passed on a clean clone of 132e6fd in 23 minutes, with the
ECO's design, bench, coverage and mutant checks on the patched copy beside the base's.

Not run or left open
--------------------

- No mutant of the new draw falls in the block's logic, so the block is tested by the two reset
  cases of the bench and the two faults alone.
- The special-net splice that would keep the router to the touched nets was not used. The router
  rerouted 139 neighbours, within the bound.
- The layout tool's own ECO command, which takes a new netlist onto a routed design, was not tried.
