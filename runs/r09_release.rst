R15 and R16: release 1.0
========================

Release 1.0 is commit 10bcb11. Its layout inputs are those of commit 2843488,
on which R14 signed off and recorded its figures, so the released layout is R14's.

Release bars
------------

R15 ran ``signoff run signoff/adccal.toml --release`` on that layout at eight threads, in 28
minutes. It gave SIGNOFF PASS with 29 checks passed, the record check among them, comparing every
figure with ``runs/signoff.csv`` (18 of 18 items). Nothing was open, and no check was left out.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS adccal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes state what the sign-off command leaves out or estimates:

- Paths that touch the memories use their typical-only views.
- The memories are black boxes, taken as their LEF pins.
- ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device
  was extracted.
- The DRC deck ran on 45 of the die's 224 windows. 29,852 markers in 13 rules that stock blocks
  also break were not judged.
- The ``rtl`` check rests 2,204 of 27,532 compare points on 20,000 random cycles.
- IR drop is static, with ideal supplies at the 15 M9 pin shapes of each rail.
- Power and IR drop take the memories' power from the specification's figures.

Its figures equal R14's: setup +25.6 ps at SS, hold +8.4 ps at FF, IR drop 1.13%, 40.8 mW, 63,065
placed cells and a die of 20,608 µm².

Fresh clone
-----------

R16 ran ``make signoff`` on a fresh clone of commit 10bcb11 with an empty build folder and four
threads.
It rebuilt every stage to GDS, and the final DEF was byte for byte the one of R14. The sign-off
command gave SIGNOFF PASS with 28 checks passed, the record check among them (18 of 18 figures equal
to ``runs/signoff.csv``), and every own check passed, in 57 minutes while R15 and a CI run shared
the machine. The lock check was not applicable outside the project's own checkout. The figures
equal R14's.

``make handoff`` in the clone then wrote a hand-off set whose manifest names the release commit
and a clean tree. Every file hashes the same as the set written from R14's layout in the working
checkout, except the GDS. Its size is equal, and it differs only in the time stamps of its library
and structure headers (1 BGNLIB and 190 BGNSTR records), which record when it was written.

Hand-off
--------

``make handoff`` on R14's layout wrote the hand-off set in 3 minutes. The timing-model check
passed, with the largest judged difference +4.45 ps (``in_data[16]`` at SS with 50 ps input
transitions) against the 5 ps bound. ``make check-timing-models-fails`` rejected each planted fault:

.. code-block:: text

   Fault: 50 added to the late clock-to-output arc of out_valid
   FAIL: func mode at SS: out_valid setup slack 69.80 ps in the model against 122.61 ps flat, -52.81 ps, over 5 ps
   PASS: the model check rejected the late out_valid arc
   PASS: the model check rejected a report with a line it cannot read
   PASS: the model check rejected a missing report
   PASS: the model check rejected a scan input without arcs in the model

``make own-checks-fails`` on the same layout rejected every planted fault, the floorplan check's
register-port register at x = 250 µm among them.

Not run: flat timing across a hierarchy, which has no hardened block to judge. The TT timing model
is written but not checked.
