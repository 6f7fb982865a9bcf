R23 to R26: release 1.1
=======================

Release 1.1 carries the RTL of the area recovery (``runs/r11_area_recovery.rst``) in the outline
derived from it, laid out by the data flow, with every sample pin's port buffer and register at
the pin and the power grid's straps on M8 and M9.

Layout
------

The strip runs west to east as the data flows: the register-port fence, the four lanes, the bank
column with both banks and the corrected snapshot, the correlator with the level estimator,
register file, sequencer, synthesizer and table, and the timing estimator with the raw snapshot
against the east edge, turned so that its pins face the estimator. In release 1.0 the timing
estimator took both ends of the strip, and a 250 µm wire into its corrected sample and the
high-pass filter at the far west were among the worst paths. At detailed placement of release
1.0's netlist the new order took the setup WNS from -65.7 to +11.5 ps and the update loops from
+61.2 to +77.9 ps. Two other orders were placed first and dropped, because the placer moved the
estimator east of both snapshots (WNS +1.4 ps) or moved the lanes 100 µm from their pins.

Each lane's sample pins are spread over its quarter. Each ``in_data`` and ``out_data`` pin has its
own port buffer, held in the row at the pin, and its register one or two rows in. The floorplan
check fails a buffer beyond 5 µm or a register beyond 10 µm of its pin. On the final layout the
farthest are 1.60 µm and 2.05 µm (``in_data``) and 1.81 µm and 2.76 µm (``out_data``), against
registers up to 158 µm and 13.5 fF of wire before the port buffer in release 1.0. ``in_valid``
reaches 49 loads in the four lanes and the pipe control through three buffers. The check was seen
failing on the broken layout, where ``u_front0.raw_sample[0]`` moves to x = 250 µm:

.. code-block:: text

   FAIL: register u_front0.raw_sample[0]$_SDFF_PP0_ lies 243.66 um from in_data[0], beyond 10 um
   PASS: the floorplan check rejected the broken layout for each planted fault

The capture path from the input registers to the raw snapshot's held write data crosses the strip
with +562.3 ps at global route on release 1.0's netlist (+584.5 ps before the change), and the held
write data reach the snapshot's pins with +531.2 ps.

The grid's straps are on M9, 1.6 µm wide at a 7.2 µm pitch. M8 runs parallel to the M1 and M2
rails and cannot reach them (pdngen cannot place the stacks, PDN-0179), so each rail rises to every
M9 strap that crosses it by a stack three cuts wide, and M8 lies only over the macros, where M5
straps join their M4 pins. A first grid stacked M5 to M8 fourteen cuts high over the macros and
failed the deck's M6 width rule (nine markers); stacks four cuts high on wider M5 straps passed. The
supply shapes take 9.7% of the vertical tracks on M3, M5 and M7 and 6.3% of the horizontal tracks
on M4 and M6, against 7.5% and 9.0% for release 1.0's grid.

Sign-off
--------

R23 ran ``signoff run`` at eight threads on the first layout of the new outline (commit 2e499b5's
layout inputs, ``make gds`` at four threads). Every check passed but the record check, whose
figures were still release 1.0's, and ``make own-checks`` passed on the same layout. R24 ran
``signoff run --record`` at eight threads on the same layout at commit 9ccfc4e: **SIGNOFF PASS**,
28 passed, with the die-area goal met and its 16 figures written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS adccal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ======================  ======================
figure                       release 1.0 (R14)       release 1.1 (R24)
===========================  ======================  ======================
synthesized cells            58,126                  53,765
placed cells                 63,065                  57,557
cell area                    9,134.8 µm²             8,469.8 µm²
die                          20,608 µm²              19,602 µm²
power, workload at TT        40.8 mW                 39.8 mW
setup at SS                  +25.6 ps                +20.9 ps
hold at FF                   +8.4 ps                 +8.5 ps
update loops at SS           +64.4 ps                +58.4 ps (own check)
shift-mode setup             +376 ps                 +403 ps
IR drop, VDD and VSS         1.12%, 1.13%            0.69%, 0.77%
capture path (global route)  +584.5 ps               +562.3 ps
wire length                  315,583 µm              298,732 µm
===========================  ======================  ======================

The worst setup path runs inside the high-pass filter, from its sample line to the second stage's
partial sum, and the worst hold path is a scan input of the same line. The update loops' worst path
is a timing-coefficient update (``u_timing.coefficient_2``). Global routing ended with six gcell
edges over their adjusted capacity (release 1.0 ended with five), the detailed router left no
marker, and the sign-off routing check found no violation.

Noted and not checked
---------------------

- The capture-path figures come from the flow's global route of release 1.0's netlist in the new
  floorplan, not from the final layout of release 1.1, whose sign-off times the path among all
  others without reporting it alone.
- The update-loop figure is the project's own check on the final layout; the sign-off reports the
  worst setup path of each corner only.

Release bars
------------

Release 1.1 is commit 5d77b90. Its layout inputs are those of commit 9ccfc4e, on which R24 signed
off and recorded its figures, so the released layout is R24's. R25 ran ``signoff run --release``
on that layout at eight threads, in 28 minutes while other runs shared the machine: SIGNOFF PASS
with 29 checks passed, the record check among them (18 of 18 figures within 2% of
``runs/signoff.csv``). Nothing was open, and no check was left out.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adccal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes state what the sign-off command leaves out or estimates, as for release 1.0:

- Paths that touch the memories use their typical-only views, and the memories are black boxes
  taken as their LEF pins. Their power is the specification's figure, so power and IR drop are
  estimates.
- ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device
  was extracted.
- The DRC deck ran on 44 of the die's 217 windows. 28,722 markers in 14 rules that stock blocks
  also break were not judged.
- The ``rtl`` check rests 2,203 of 25,492 compare points on 20,000 random cycles.

Fresh clone
-----------

R26 ran ``make signoff`` on a fresh clone of commit 5d77b90 with an empty build folder and four
threads, in about an hour while R25 and a CI run shared the machine. It rebuilt every stage to
GDS, and the final DEF was byte for byte the one of R24. The sign-off command gave SIGNOFF PASS
with 28 checks passed, the record check among them (18 of 18), and every own check passed. The
lock check was not applicable outside the project's own checkout.

``make handoff`` in the clone then passed its timing-model check and wrote a manifest that names
the release commit and a clean tree. Every file hashes the same as the set written from R24's
layout in the working checkout, except the GDS, which has the same size and differs in the time
stamps of its headers.

``.ci/run`` on a clean clone of 5d77b90 with an empty ``HOME`` passed in 20 minutes.
