ADCCAL hand-off set
===================

ADCCAL reaches the chip's top level as one folder, ``build/adccal/handoff``, which
``make handoff`` writes from the final layout. The target also checks the timing models
against flat timing of the block and lists every file with its size and SHA-256 in
``MANIFEST.txt``, together with the commit that it was built from and whether the tree held
uncommitted changes. Take the set from one run only, and compare the manifest's hashes when
you copy it.

Files
-----

=============================  ==============================================================
file                           contents
=============================  ==============================================================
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
``MANIFEST.txt``               sizes, hashes and the commit
=============================  ==============================================================

Every model has one cell, ``adccal``, so you can swap the functional and the shift model of
a corner without changing the netlist.

Timing models
-------------

Each model is written in a session of its own with one corner loaded, from the block's
constraints without driving cells, so that no driver is counted into the arcs from the
clock ports. The models carry late and early clock-to-output arcs (the early ones with an
``sdf_cond``), setup and hold arcs against the clock pins, and the clock tree's insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.

The setup and hold arcs already hold the block's derates. The clock-to-output arcs do not:
time the instance with the same ``set_timing_derate -early 0.95 -late 1.05`` as the block.
Without it, the setup and the hold slack of every output come out about 5% of the
clock-to-output delay too large (18 ps on ``out_valid`` at SS).

Parasitics
----------

The kit has one set of extraction rules, and the sign-off timing extracts the layout once
and uses that SPEF at SS, TT and FF. ``adccal.spef`` is extracted the same way and matches
the sign-off's SPEF line for line apart from its date, coupling capacitances included. The
timing models are written from this SPEF. 105 drivers carry no parasitics: they are the
unconnected ``CON`` outputs of adder cells, which drive nothing.

Constraints
-----------

The port delays in the block's constraints count from the clock arrival at the register
nearest the mean of the tree, named by ``-reference_pin``. That register differs from
corner to corner, so the constraints are written for each mode and corner. They name other
registers than the sign-off run did at SS and FF, whose clock arrival is the same within
0.05 ps at the midpoint between early and late and within 1.2 ps early or late.

What the views leave out or estimate
------------------------------------

- The memories have typical Liberty only. Every path that touches one, in the block and in
  the models, is timed with that view and a 10% derate, so treat those figures as
  estimates.
- The kit's fakeram macros have no layout, so the GDS holds them as empty cells. Fill them
  from the macro library's GDS.
- A model pin is one lumped capacitance. Some input pins reach their port buffer over a long
  wire (17 to 19 fF on ``in_data``), and a driver that sees that load without the wire's
  resistance is slower than it is in the flat block. With a ``BUFx4`` at each input, as the
  block's constraints assume, the models read up to 8.8 ps more hold slack and 11.2 ps less
  setup slack than flat timing on ``in_data`` at SS, and up to 6.8 ps and 9.4 ps on the
  register-port inputs. With a 50 ps transition at the pin and no driver, they read up to
  4.9 ps more setup slack. Keep 9 ps of hold margin and 5 ps of setup margin on those inputs
  at the top, or time them flat with the netlist and SPEF.
- In functional mode the resets are bound from the pin to the first synchroniser stage by a
  1,000 ps maximum delay that ignores clock latency. A Liberty check counts from the clock
  pin, so the models give the reset pins 193 ps (SS) and 118 ps (FF) more slack than that
  bound has. The flat block meets the bound with 806 ps to spare on ``core_rst_n`` at SS.
- ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no model times
  them. Keep them static at the top, as the interface requires.
- The layout tool leaves path exceptions with ``-through`` or ``-to`` out of a model. The
  block's only such exceptions are those between its two clocks, which no port path takes.
- The TT model is written but not checked.

Model check
-----------

``make check-timing-models`` (part of ``make handoff``) times a wrapper that holds one
instance of the model, and the flat netlist with its SPEF, with the same constraints and
clocks, in each mode at SS and FF. For every port it compares the worst setup and hold
slack, which gives the difference in the setup and hold requirement of an input and in the
late and early clock-to-output delay of an output. The port budgets count from the clock
port's edge on both sides, because the wrapper has no inner register to refer to.

Two runs are judged. Both use the constraints that the models were written from, without
driving cells, so that each arc is compared from the port itself: one with ideal edges at
the ports, and one with a 50 ps transition at every input, which reads the models' tables
away from their first row. A difference over 5 ps fails, as does a missing or unreadable
report, a port with a path in the block and no arc in the model or the reverse, and a port
that no mode times. The bound stays inside the 8 ps hold uncertainty of both clocks and is
a tenth of the fault that ``make check-timing-models-fails`` plants (50 ps on the late
clock-to-output arc of ``out_valid`` in the SS model, which the check sees as 52.8 ps). A
third run with the constraints' ``BUFx4`` port drivers is reported without a bound.

The tables give the largest difference in each port group as setup / hold, model minus
flat in ps, over both modes. A positive figure is optimism of the model. The scan ports are
timed in shift mode only, and the resets' figures are those of shift mode, because their
functional-mode bound is not judged. The figures come from ``make handoff`` on the final
layout of commit c68d014.

============  ==============  ==============  ==============  ==============
group         edges, SS       edges, FF       50 ps, SS       50 ps, FF
============  ==============  ==============  ==============  ==============
in_data       -0.01 / +0.00   -0.01 / +0.00   +4.93 / -0.67   +4.94 / -0.34
in_valid      +0.00 / +0.00   +0.00 / +0.00   +0.72 / -0.02   +0.71 / -0.01
out_data      -0.33 / -0.26   -0.25 / -0.16   -0.29 / -0.29   -0.22 / -0.17
out_valid     -0.30 / -0.22   -0.22 / -0.11   -0.25 / -0.24   -0.19 / -0.14
reg inputs    +0.01 / +0.00   +0.01 / +0.00   +4.60 / +0.42   +4.73 / +0.27
reg outputs   +0.65 / -0.58   +0.34 / -0.38   +1.07 / -1.11   +0.60 / -0.64
scan          -0.25 / -0.56   -0.31 / -0.42   +2.44 / -0.91   +2.44 / -0.64
resets        +0.00 / +0.00   +0.00 / +0.00   +2.16 / -0.27   +2.09 / -0.13
============  ==============  ==============  ==============  ==============

With the constraints' port drivers, not judged:

============  ==============  ==============
group         SS              FF
============  ==============  ==============
in_data       -11.17 / +8.75  -6.21 / +5.77
in_valid      -0.33 / +0.38   -0.47 / +0.29
out_data      -0.68 / +0.08   -0.53 / +0.09
out_valid     -0.64 / +0.07   -0.49 / +0.09
reg inputs    -9.39 / +6.78   -4.57 / +3.40
reg outputs   -4.14 / +3.52   -3.54 / +2.92
scan          -3.82 / +2.93   -3.31 / +2.57
resets        -2.34 / -2.14   -2.35 / +1.94
============  ==============  ==============

The largest judged difference, 4.94 ps on ``in_data[11]`` at FF with 50 ps transitions,
lies just inside the bound. It comes from the same long input wires as the driven
figures, and a floorplan that moves the port buffers further from their pins will fail the
check there first.
