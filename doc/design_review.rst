Design review findings
======================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Release 1.2's ECO was reviewed the same way (DR-25 to
DR-29). Each of these findings was shown with a failing case, and the specification now carries
its fix. The 1.1 GHz grade's review raised GR-1 to GR-5. Of these, GR-2 and GR-4
were seen failing here (runs R37 and R33); GR-1, GR-3 and GR-5 were not reproduced and stand on
the review's own case. The low-power variant's review raised LP-1 to LP-3. LP-1's case was built
for the far memories (run R46, first try); its 230 ps slew of a gate driving the pin alone was
taken as stated. LP-2 and LP-3 were taken as stated and are covered by the variant's checks.
The last column names the bench run (``+test=NAME``) or the layout run that covers each finding.

=====  ========  ==============================================  ===================================  =====================
id     severity  failing case                                    fix                                  covered by
=====  ========  ==============================================  ===================================  =====================
DR-1   high      d held in Q12.4 clipped at 2048. A full-scale   d is 18-bit Q13.4 in all five        dr1_fullscale
                 tone at 0.6π gives a peak d of 3,814 LSB, and   differentiators, the product is
                 the worst image rose from -77.9 to -49.4 dBc.   16 × 18 and only t saturates.
DR-2   high      A truncated leak ``c >>> LEAK`` moves every     The leak rounds half up,             dr2_leak
                 small negative value up one LSB an update. A    ``c - rnd_LEAK(c)``, in the RTL and
                 coefficient with true value -300 LSB settled    the model.
                 at +7.
DR-3   high      Offsets of (3, -1, 1, -3) LSB put a tone at     The timing pass subtracts the        dr3_offsets
                 fs/2 into the high-pass band and biased the     current o_k from each raw sample.
                 coefficients to about 0.007 with no timing
                 mismatch.
DR-4   high      Counted from the read of the word holding       The delay counts from the read of    back_to_back
                 sample n, lane 3 needs y[n+5] two words later,  the word holding y[n+H], with a
                 so the update could not land within 14 cycles.  budget of 14 edges and no transport
                                                                 register before the estimator.
DR-5   high      A bin at 128 is the per-channel pattern that    A bin at 0 or 128, or at an index    dr5_bins
                 the offset loops also integrate, and the fs/4   that a lower enabled bin holds, is
                 residual alternated or grew. A duplicate bin    disabled and flagged in
                 doubles the loop gain the same way.             ``BIN_FLAGS``.
DR-6   medium    The differentiator windows around the commit    Each value switches at its own       dr6_commit
                 word mix old and new front-end values, so a     stage when the commit marker
                 single switch point failed bit-exact checks.    reaches it, and the model does the
                                                                 same.
DR-7   medium    Rewriting a bin mid-round split the waveform    Bins, enables and step shifts are    dr7_midround
                 and cancelled the old bin in half of each       latched at the capture and held for
                 period for a whole round.                       the round.
DR-8   medium    Region widths of 15 + 110 + 175 µm filled the   The bank column (about 19 µm)        placement run R02,
                 strip and left no room for the 43.2 µm bank     comes out of the estimator region.   with per-region
                 stack.                                                                               density
DR-9   medium    Only the 256 captured words were checked for    ``in_valid`` must also be high on    dr9_capture
                 ``in_valid``, but the differentiator reaches    the two words before and after the
                 two words beyond them, and a capture with an    capture, or it restarts.
                 invalid neighbour corrupted up to 14.5 LSB.
=====  ========  ==============================================  ===================================  =====================

A second review of the plan worked five further cases through it. Each is covered by a bench run
or a model check, and each failed on the design before its fix (DR-11 passed, because the table
read was already refused while the estimator runs). The bench allows twelve runs, so DR-11 to DR-14
run at the end of ``core_reset``.

=====  ========  ==============================================  ===================================  =====================
id     severity  failing case                                    fix                                  covered by
=====  ========  ==============================================  ===================================  =====================
DR-10  high      The timing pass multiplied e by m_q·d that was  Each m_q·d passes through the same   dr3_offsets and
                 only delayed. One tone at 0.0996π puts the c1   23 taps before the product           the model check
                 and c2 images in the stopband, where            (filtered-reference LMS). Over 16    of one tone
                 H(0.40π) + H(0.60π) = -0.0116, so the mean      snapshots no coefficient error
                 update pushed c1 and c2 away from their         grows, and the run compares the
                 targets (errors of 150 to 200 LSB grew to       result bit for bit.
                 5,991 and 3,627 over 16 snapshots).
DR-11  medium    A table read while a spur pass reads the        Already specified: a table read      core_reset
                 single-port table would give the correlator     while BUSY never reaches the
                 a wrong entry or stall the port for 12 µs.      memory, returns zero and sets
                                                                 ``READ_BUSY``. The run reads entry
                                                                 0x20 in bin 3's pass and checks
                                                                 the weights bit for bit.
DR-12  high      Weights restored while stopped took effect      ``RUN`` or ``ONCE`` after values     core_reset
                 only at the first round's commit, so the first  written while stopped runs an
                 pass found the whole spur again and the weight  apply first. The first capture's
                 doubled (3 LSB spur: error 5,346 LSB).          spur residual is 0.05 LSB.
DR-13  high      A bin moved while running kept its weights,     A bin's weights are cleared when a   core_reset
                 so resynthesis built a 3 LSB tone at the new    capture or apply latches an index
                 index that the converter never had.             other than theirs.
DR-14  medium    A core reset while ``reg_req`` was still high   The port withdraws its request once  core_reset
                 after ``reg_ack`` made the core side perform    the acknowledge returns, and holds
                 the finished write again, so ``RUN`` was set    ``reg_ack`` on its own side until
                 after the reset that should have cleared it.    ``reg_req`` falls.
=====  ========  ==============================================  ===================================  =====================

A reading of the signed-off layout, its run records and its picture, before the outline joined
the specification's limits, raised five further findings. No flow was run to find them. Each is
settled by a check or a run named below.

=====  ========  ==============================================  ===================================  =====================
id     severity  failing case                                    fix                                  covered by
=====  ========  ==============================================  ===================================  =====================
DR-15  medium    The ``reg_rdata`` capture registers sat in the  The port's ``reg_clk`` registers     floorplan check (CI
                 estimator region, 207 to 251 µm from their      are fenced against the west edge,    at global placement,
                 pins, and the whole port 170 to 250 µm east.    and the register file's read data    own checks on the
                 Along the crossing from the register file the   and acknowledge are held beside      final layout), run
                 placer sees no preference, and fenced alone     the register file during global      R14
                 the port dragged the read data west instead     placement. The crossings span the
                 (-72 ps on the read path at placement).         strip within their one-period
                                                                 bound. Every register-port
                                                                 register now lies within 34 µm of
                                                                 its pin (R14).
DR-16  low       The routed picture in the README hid the        A floorplan picture without wiring   the floorplan
                 macros, the regions and the pins.               (macros and fences outlined,         picture of run R14
                                                                 regions framed, registers coloured
                                                                 by unit, pins marked) heads the
                                                                 README. The routed picture stays
                                                                 in ``runs/``.
DR-17  medium    The design has 58,126 cells against about       None to the design. 7 and 9 taps     the DR-1 image
                 50,000, and 7 or 9 taps would come nearer.      miss the -70 dBc image limit at      check at each tap
                                                                 0.78π (-60.9 and -68.4 dBc), so 11   count (CI)
                                                                 is the smallest count that meets
                                                                 it, and the planned size is the
                                                                 measured one.
DR-18  low       A mutant of a clock gate's test input           None possible at the ports. The      the run record
                 survives.                                       surviving mutant holds the           of survivor 17 in
                                                                 synthesizer gate's test pin at 1,    ``runs/``
                                                                 which only clocks the idle
                                                                 synthesizer. It stays listed as a
                                                                 survivor.
DR-19  low       Hold at FF was met by 7.9 ps, on a scan input   Kept above zero through the changes  runs R13 and R14
                 in a lane.                                      above, without easing the hold
                                                                 uncertainty: +8.4 ps in R14, on a
                                                                 scan input of the timing
                                                                 estimator.
DR-20  medium    Sharing operators between phases: the level     Sharing is limited to units whose    the specification's
                 estimator forms its sums in spur pass 0 and     windows are disjoint in every case   unit windows, run R22
                 its gradient stages run to cycle 2,337, past    (timing estimator, correlator,       (assertions seen
                 the start of pass 1, so its operators can't     synthesizer), with an assertion on   failing), the bench
                 serve the correlator.                           each shared select. The correlator   bit-exact
                                                                 and synthesizer's shared products
                                                                 passed the bench and equivalence
                                                                 but were held out of release 1.1
                                                                 for their mutant draw.
DR-21  medium    Spare cells would break the scan, structure     None are added: every cell of the    sign-off structure,
                 and equivalence checks and the requirement      netlist comes from the RTL, the      equiv and rtl checks
                 that every cell serves the function.            scan stitching, the clock trees and  and the scan shift
                                                                 the repairs.                         check, R24
DR-22  medium    Area changes to the RTL can lose mutant         The mutant check runs on each RTL    mutant check on each
                 detection below the bar.                        change before the next builds on     change (R19, R21,
                                                                 it. Survivors are answered with      R22), in CI and in
                                                                 stimulus in the existing runs, and   R24
                                                                 a change with an unobservable
                                                                 survivor below the bar is held out
                                                                 (R22).
DR-23  medium    Sample input registers lay up to 158 µm from    Each sample bit's port buffer is     floorplan check (CI
                 their pins, with up to 13.5 fF of wire before   held within 5 µm of its pin and its  at global placement,
                 the port buffer.                                register within 10 µm. The valids,   own checks on the
                                                                 which reach every lane, are judged   final layout, the
                                                                 by their buffer trees.               broken layout), R24
DR-24  medium    Release 1.0's grid laid core-wide straps on     The straps are on M9, with M8 only   sign-off routing,
                 M5, M6 and M7, against the requirement of       over the macros. The rails rise to   grid and ir checks,
                 power on M8 and M9.                             M9 by via stacks, and the macros'    R24
                                                                 M4 pins join through M5 over each
                                                                 macro.
DR-25  high      At the shortest port reset the pin can rise     The core side's block holds until    ECO's ``reg_reset``
                 just after the port clears its request, and a   its own synchronised request has     run (both resets and
                 block taken from the pin alone can open while   been seen low. The specification's   a two-edge port
                 the request's synchroniser still shows the      Resets section derives the edges.    reset), the ECO's
                 cut request. The held command is cleared one                                         faults, R30
                 ``reg_clk`` edge after the request falls.
DR-26  high      The release order at power-up can be freed,     Both pins are asserted from          four-state reset
                 but not the assertion: a port reset first       power-up, stated in the              check in three
                 asserted after the core has left its reset      specification and the integration    orders on the ECO's
                 cannot be told from a real request.             notes.                               netlist, R30
DR-27  medium    A reset-order test built on random power-up     A deterministic case through the     ``eco-bench-fails``
                 state cannot fail on release 1.1: RTL runs      ports in the ``reg_reset`` run: a    (fails on release
                 start from zeros and a random start reaches a   STEP write met by both resets, read  1.1), the ECO's
                 checked register about once in a hundred.       back at its reset value.             faults, R30
DR-28  medium    "Never performed twice" would contradict        The rows are kept: a request whose   ``core_reset`` run
                 release 1.1's rows for a core reset alone.      ``reg_ack`` has not risen is         on the ECO, R30
                                                                 performed after a core reset alone.
DR-29  medium    Frozen-figure bounds fixed before the run       The bounds come from the trial ECO   ECO sign-off frozen
                 would be missed through rerouted neighbours     (202 cells added, 546 nets           check and goals, R28,
                 and repair buffers.                             rerouted) with 10% margin.           R30
GR-1   high      Hold at FF falls to about +1.5 ps once the      The grade bars SLVT flip-flops,      grade's hold goal
                 worst hold path's flip-flops are SLVT.          latches and clock gates, so the      (at least 5 ps) in
                                                                 high-pass filter's sample line       sign-off, R39
                                                                 stays on its flavours, and its
                                                                 hold-repair margins are 10 ps at
                                                                 the tree and global route and 8 ps
                                                                 in the ECO round.
GR-2   high      A new clock tree leaves the insertion delay     The tree is built from release       own check
                 free, and a top balanced to release 1.2's       1.2's buffers, and the clock-tree    ``port-clock-skew``
                 models would miss its interface timing.         stage holds the port registers'      with a 5 ps bound on
                                                                 mean arrival to release 1.1's at     the mean arrival,
                                                                 the same stage.                      R37, R38, R39
GR-3   medium    The grade draws more supply current at the      The integration notes give the       sign-off power and
                 top.                                            grade's current and drop beside      ir, R39
                                                                 release 1.2's.
GR-4   medium    A synthesis that upsizes for the tighter clock  The grade takes release 1.2's        R33, own check
                 breaks the 54% start in the fixed core.         synthesis (7,433.0 µm²), under the   ``start-utilization``,
                                                                 7,675 µm² budget; synthesis at 909   CI floorplan check
                                                                 ps gave 7,713.3 µm².
GR-5   medium    A latency of 16 would pass a maximum of 16,     The grade's locked goal holds the    sign-off goals, R39
                 and the down-converter is aligned to 14.        latency at exactly 14.
LP-1   high      A clock gate on a memory's clock breaks the     The variant's own clock-tree step    clock-tree log and
                 base's clock-tree step, and a gate driving the  hangs each gate on the register      ``make lp-path-classes``
                 25 fF pin alone gives about 230 ps of slew at   tree with the hang buffer behind     (R46), own check
                 TT and a late clock at the memory. Hung beside  it, and chooses the tap, a feed      ``memory-clock-latency``
                 the pin from the nearest branch's parent, the   buffer and sizes that bring the      at SS, TT and FF,
                 raw snapshot memory lands 51.8 ps after its     memory's clock pin to its            sign-off clocks,
                 registers at SS (R46).                          registers' mean latency. Memory      electrical and equiv,
                                                                 gate enables are a path class of     R48
                                                                 their own.
LP-2   high      A new netlist and placement move the pins,      The variant takes the grade's pin    own check
                 the port registers' arrival and the scan        table, port-arrival step and ECO-    ``port-clock-skew``
                 enable's slew, which the drop-in's targets      round slew repair, from the          (5 ps on the mean),
                 hold.                                           grade's scripts.                     sign-off frozen and
                                                                                                      electrical, R48
LP-3   medium    The base's hold-repair margins of 5, 5 and 3    The variant repairs to 10, 10 and    sign-off hold at FF
                 ps do not guarantee the locked 5 ps, with the   8 ps, as the grade does.             in both modes (+11.0
                 memory pins adding hold work.                                                        ps) against the
                                                                                                      flow's last report
                                                                                                      (+11.1 ps), R48
OD-1   high      The requirement's 5:1 strip is replaced for     The specification states the         own check
                 this level by an own check, and the locked      derivative's own outline target, a   ``floorplan`` on the
                 limits bound only the die's area, so a pass     2:1 die at 53% start, beside the     derivative (R55) and
                 could be read as meeting the strip.             strip's, which releases 1.1 to 1.4   on release 1.4 (R57)
                                                                 keep. The README shows the outline
                                                                 against its own target with the
                                                                 strip named beside it.
OD-2   medium    359 rows by 3,592 sites give a 2.001 core, but  358 rows by 3,620 sites: core        floorplan check's
                 the die with its 1.08 µm margins is 1.979:1,    195.48 × 96.66 µm (52.73%), die      outline item, seen
                 1.04% off, and the slot holds the die.          197.64 × 98.82 µm (2.000), with the  failing on the
                                                                 aspect judged on the die.            359-row outline
                                                                                                      (``make
                                                                                                      2to1-floorplan-
                                                                                                      fails``)
OD-3   medium    The base's region, macro and pin scripts and    The derivative's own floorplan,      own check
                 the floorplan check cannot express a            region and pin scripts, the          ``floorplan`` (R55),
                 rectangular fence or a register port over part  floorplan stage's rebuild key        seen failing with one
                 of the west edge.                               covering them, and a floorplan       sample register moved
                                                                 check that reads the outline and     12 µm north (``make
                                                                 the fence from the settings and the  2to1-floorplan-
                                                                 layout.                              fails``)
OD-4   medium    A fourth flow in CI leaves no room under 30     The derivative's CI flow starts      ``.ci/run`` on a
                 minutes.                                        from release 1.4's netlist, and the  clean clone with an
                                                                 four flows run side by side with     empty HOME (R58)
                                                                 the layout tool at four threads
                                                                 each.
=====  ========  ==============================================  ===================================  =====================

The budgets that the review recomputed and found to hold are derived in the specification: the
macro area of 2,478 µm², the 300 × 60 µm core at 53%, the pin counts of 50 south, 65 north and
98 west, port delays with over 300 ps of slack at SS, the memories' clock-to-output of 240 ps
with the 10% derate, the 14-cycle latency, and a round of 13,824 cycles to its commit.
