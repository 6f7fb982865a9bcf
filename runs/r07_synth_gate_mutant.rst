Survivor 17: the synthesizer's clock-gate test pin
==================================================

The sign-off mutant check on commit c68d014 caught 26 of 30 mutants over all modules and 17 of 20
in control logic, with seven survivors. One of them concerns a clock gate. Survivor 17 holds the
test pin of ``u_cg_synth`` at 1 in place of ``scan_en``, so the gate passes every ``core_clk`` edge
to the waveform synthesizer, as if ``synth_window`` never fell. The check could not decide the
mutant's equivalence proof in its time, and it counts as a survivor. The test pins of the other
four gates were not drawn.

.. code-block:: text

   note: survivor 17 (all): rtl/adccal.v:337: scan_en stuck at 1 at pin test_enable of u_cg_synth

Why no port can see it
----------------------

The synthesizer's gate is closed only while the synthesizer is idle. ``synth_start`` and
``synth_window`` are set by the same condition at the same edge, and the window closes four cycles
after ``SYNTH_LAST`` (``APPLY_SYNTH_LAST`` in an apply). The last bank write of a round falls in
round cycle 13,697 and the window closes in cycle 13,706 (4,103 and 4,112 in an apply). A round
that has reached its synthesis phase can no longer be cancelled, and a core reset opens the gate
and clears the unit. So whenever the gate is closed, ``start``, ``issue_active`` and every valid,
first and last flag of the pipeline are low, and the operands ``cos_value`` and ``sin_value`` are
zero.

An extra edge in that state changes only ``weight_cos`` and ``weight_sin``, which reload the
correlator's weights on every edge and follow them while the next round's spur passes adapt them.
Every other register either loads only under a valid flag or takes again the value it holds,
because its sources hold while the unit is idle. The two weight registers are read only by the
partial products, which multiply them by the zero operands, and the edge that loads the first
non-zero operand of the next synthesis loads the current weights as well. The table request and
the bank write enable, address and data therefore stay the same in every cycle. The argument
holds at either level of ``scan_en`` and ``test_mode``, and for the opposite fault (the test pin
tied low), because that fault only removes edges from the same idle state.

No bench step can catch survivor 17, and it stays listed as a survivor. A step with ``scan_en``
high would not help either. It cannot distinguish an open gate from a closed one at the ports, and
in the final netlist, which the gate-level simulation also runs, it would shift every scan chain.

Side-by-side simulation
-----------------------

The design of commit c68d014 and a copy with the mutant were simulated side by side on the
stimulus of all twelve bench runs (361,863 core cycles). The outputs of both were compared in every
cycle, and so was every register of the two synthesizers except the two weight registers. Where
the original gate was closed with ``scan_en`` low, the original synthesizer was also checked to be
idle as described above. The comparison was repeated with ``scan_en`` high in a random quarter of
the cycles, for the mutant and for the test pin tied low. Two inputs that must fail were run on the
workload: the weight registers compared as well, and the window closed 20 cycles before
``SYNTH_LAST`` in both copies.

==============================  ======  =============  ===========  ===========  ===============
variant                         runs    bench result   output       register     closed-gate
                                                       differences  differences  edges not idle
==============================  ======  =============  ===========  ===========  ===============
stuck at 1, ``scan_en`` low     12      all pass       0            0            0 of 234,159
stuck at 1, ``scan_en`` random  12      all pass       0            0            0 of 175,206
tied low, ``scan_en`` random    12      all pass       0            0            0 of 175,206
weights compared (workload)     1       pass           0            16,574       0 of 22,033
window closed early (workload)  1       fail           9            34,310       1,434 of 12,565
==============================  ======  =============  ===========  ===========  ===============

The bench passed bit-exact against the model in every run with ``scan_en`` random, so none of its
runs, as they stand, observes the test pin of any of the five gates. The early window made the
original synthesizer stop in mid-waveform, and the idle check and the output comparison both failed
in the first round, where the bench stopped after ten errors.

The side-by-side simulation is not kept as a check of the project. It reaches inside the design
and needs a renamed copy of the RTL, which the sign-off bench may not use. The argument above was
not proved by a formal tool, and the simulation covers only the twelve runs' stimulus.
