Hand-off views for release 1.2
==============================

These runs renew the hand-off views on release 1.1's signed-off layout, whose final DEF has the
SHA-256 beginning 3541d74b. The build folder held a copy of release 1.1's stages with their stamps.
The first ``make gds`` ran the stream step alone, and no layout stage ran in any later make. Every
make ran at four threads.

GDS header times
----------------

The stream wrote the time of writing into the BGNLIB record and into each of the 194 BGNSTR
records, so two builds of the same DEF differed in those records alone. It now turns off KLayout's
``gds2_write_timestamps`` option, which writes every time field as zero.

``make gds`` was run twice, with the GDS deleted in between, and wrote the same file both times:

.. code-block:: text

   Wrote build/adccal/6_final.gds: 197 cells, header times zero
   4e44efbefe691a07cf260550c6c194c13173870b4265c100c381298fea8c76d8  first build
   4e44efbefe691a07cf260550c6c194c13173870b4265c100c381298fea8c76d8  second build

The GDS that release 1.1's build had written has the same size (85,717,842 bytes) and the same
9,397,110 records, which are equal to the new ones apart from the time fields. KLayout's layout
comparison found the two layouts equal, and an XOR of each of the 43 layers and datatypes left no
shape. ``make handoff`` then copied the GDS into the set with the same hash.

TT timing models
----------------

The model check compared the models of SS and FF only. It now compares every model that
``make views`` writes, in each mode at SS, TT and FF. The shift mode had no TT model, and one more
view session of about 10 s now writes it, so that the set has both modes at every corner that
sign-off times. At TT the flat run reads the cells' TT Liberty (0.7 V, 25 °C) and the memories'
Liberty, whose one typical view serves every corner, with the hand-off netlist and SPEF and the
constraints without driving cells. The model run reads the same cells and memories with the TT
model. Apart from the GDS, the new model and the check's tables, every file of the set hashes as
in release 1.1's set.

Both judged runs passed. The worst TT differences, model minus flat, are these:

======  =============================  ============================  ==============
mode    ideal edges                    50 ps transitions             with drivers
======  =============================  ============================  ==============
func    -0.26 ps, out_data[22] setup   +0.53 ps, reg_req setup       -0.98 ps
shift   -0.27 ps, scan_out[1] setup    +1.24 ps, scan_in[0] setup    -1.22 ps
======  =============================  ============================  ==============

The figures with drivers leave out the resets' functional-mode bound, which is not judged.

``make check-timing-models-fails`` now plants the late ``out_valid`` arc in the TT model as well as
in the SS model, and rejected each fault:

.. code-block:: text

   FAIL: func mode at SS: out_valid setup slack 118.22 ps in the model against 171.00 ps flat, -52.78 ps, over 5 ps
   FAIL: func mode at TT: out_valid setup slack 213.47 ps in the model against 266.14 ps flat, -52.67 ps, over 5 ps
   PASS: the model check rejected the late out_valid arc at SS
   PASS: the model check rejected the late out_valid arc at TT
   PASS: the model check rejected a report with a line it cannot read
   PASS: the model check rejected a missing report
   PASS: the model check rejected a scan input without arcs in the model

``make handoff`` was run twice, before and after the change was committed. Both runs passed the
model check and wrote the same hashes for every file, and the second manifest names commit
5f4d0f1 with a clean tree.

Port-register clock arrival
---------------------------

The port-register check read ``core_clk`` at its 114 port registers 13.3 to 14.9 ps later at SS
than the sign-off timing of the same final DEF. Two differences add up to this. The check read
each register's late arrival, while the sign-off takes the midway between the early and the late
arrival. At SS these two arrivals lie 30.6 ps apart on average (10.4 ps with the derates
removed), so the late one is 15.3 ps later than the midway. The check also extracted the routing
with the layout tool's own extractor, which puts the midway arrival 0.2 to 1.8 ps earlier than the
hand-off SPEF. That SPEF matches the sign-off's extraction line for line.

The check now takes the midway arrival and reads the hand-off SPEF. It then agrees with the
sign-off within 0.07 ps at every port register, so no other setting (libraries, constraints,
derates, clock source) differs measurably. The per-register figures below come from a session
outside the flow that printed the early and late arrival of each register that the check selects.
The check itself prints the ranges.

All figures are in ps.

=========  ======  ==============  ==============  ==============  ================
clock      corner  sign-off        before          after           after - sign-off
=========  ======  ==============  ==============  ==============  ================
core_clk   SS      199.0 to 204.4  212.3 to 219.3  199.0 to 204.4  -0.07 to -0.02
core_clk   FF      121.3 to 126.2  128.3 to 134.2  121.3 to 126.2  -0.04 to 0.00
reg_clk    SS      59.2 to 59.8    64.6 to 65.4    59.2 to 59.8    0.00
reg_clk    FF      36.3 to 37.1    39.3 to 40.1    36.3 to 37.1    0.00
=========  ======  ==============  ==============  ==============  ================

Before the change the check read the registers 13.3 to 14.9 ps (``core_clk``, SS), 7.0 to 8.1 ps
(``core_clk``, FF), 5.4 to 5.6 ps (``reg_clk``, SS) and 3.0 to 3.1 ps (``reg_clk``, FF) later than
the sign-off. The check's own skew across the port registers went from 6.9 to 5.4 ps (SS) and
from 5.9 to 4.9 ps (FF) on ``core_clk``.

.. code-block:: text

   Timing: 6_final.odb at SS, parasitics of adccal.spef, clocks propagated through the tree
   core_clk at SS: 114 port registers, insertion delay min 199.0 mean 202.2 max 204.4 ps, skew 5.4 ps, 3.3 ps from the mean (bound 30 ps)
   PASS: port register clocks within their bounds at SS

``make own-checks-fails`` passed, with every check failing on its faulty input. The late clock on
``in_data[0]``'s register failed the port-register check at both corners:

.. code-block:: text

   FAIL: a core_clk port register lies 73.2 ps from the mean, over 30 ps
   FAIL: a core_clk port register lies 36.5 ps from the mean, over 30 ps
   PASS: port-clock-skew rejected a late clock on an input register

Before and after
----------------

=============================  ==========================  ==========================
figure                         before                      after
=============================  ==========================  ==========================
GDS of the same DEF            hash changes with the time  same hash in every build
models checked                 SS and FF                   SS, TT and FF
shift-mode models              SS and FF                   SS, TT and FF
worst judged difference        +1.21 ps (SS and FF)        +1.24 ps (shift, TT)
worst at TT, functional mode   not checked                 +0.53 ps (``reg_req``)
``core_clk`` port registers    +13.3 to +14.9 ps           -0.07 to -0.02 ps
against sign-off, SS
=============================  ==========================  ==========================

Noted and not checked
---------------------

- The fault copy for the port-register check has three buffers in front of one clock pin and is
  timed with the unchanged layout's SPEF. The moved pin and the three new nets have no
  parasitics, and the timer warns about them. The fault still reads 73.2 ps and
  36.5 ps from the mean, so its margin over the 30 ps bound is 6.5 ps at FF.
- The check counts 79 ``reg_clk`` port registers and the sign-off 78. The check includes the
  first stage of the ``reg_rst_n`` synchroniser, which may be the one that the sign-off leaves
  out. That was not confirmed.
- The check's distance from the mean is taken from the mean of the port registers, and the
  sign-off's from the mean of all the clock's registers, so the two distances still differ
  (3.3 ps and 4.0 ps at SS).
- The update-loop check still extracts with the layout tool. Its figure is unchanged at +58.4 ps.
- Only KLayout read the GDS with zero header times. Other readers were not tried.
- ``make own-checks`` was not rerun whole. Only ``port-clock-skew`` and ``update-loop-slack`` ran.
  The sign-off command was not run, and its figures come from an earlier run on the same final
  DEF.
