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
  register-port inputs. Keep 9 ps of hold margin on those inputs at the top, or time them
  flat with the netlist and SPEF.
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

The judged run uses the constraints that the models were written from, without driving
cells, so each arc is compared from the port itself. A difference over 5 ps fails, as does
a missing or unreadable report, a port with a path in the block and no arc in the model or
the reverse, and a port that no mode times. The bound stays inside the 8 ps hold uncertainty
of both clocks and is a tenth of the fault that ``make check-timing-models-fails`` plants
(50 ps on the late clock-to-output arc of ``out_valid`` in the SS model, which the check
sees as 52.8 ps). A second run with the constraints' port drivers is reported without a bound.

The largest difference in each port group, model minus flat in ps, over both modes (a
positive figure is optimism of the model). These come from ``make handoff`` on the final
layout of commit c68d014.

============  ========  ========  ========  ========  =====================================
group         SS setup  SS hold   FF setup  FF hold   with port drivers, SS setup and hold
============  ========  ========  ========  ========  =====================================
in_data       -0.01     0.00      -0.01     0.00      -11.17, +8.75 (``in_data[11]``)
in_valid      0.00      0.00      0.00      0.00      -0.33, +0.38
out_data      -0.33     -0.26     -0.25     -0.16     -0.68, +0.08
out_valid     -0.30     -0.22     -0.22     -0.11     -0.64, +0.07
reg inputs    +0.01     0.00      +0.01     0.00      -9.39, +6.78 (``reg_addr[1]``)
reg outputs   +0.65     -0.58     +0.34     -0.38     -4.14, +3.52
scan          -0.25     -0.56     -0.31     -0.42     -3.82, +2.93
resets        0.00      0.00      0.00      0.00      -2.34, -2.14
============  ========  ========  ========  ========  =====================================

The scan ports are timed in shift mode only, and the resets' figures are those of shift
mode. Their functional-mode bound is not judged, for the reason given above.
