R18 to R22: area recovery for release 1.1
=========================================

Release 1.0 synthesized to 58,126 cells (run R17, ``runs/r10_unit_table.rst``). Each change below
was chosen from that table, synthesized, run through the bench (12 runs) and the sign-off mutant
check, and kept only if it paid in cells without a timing cost. The output stays bit-exact with the
model: ``git diff 10bcb11 -- tb model tests`` is empty, so neither the bench, the model nor the
cases changed.

Changes
-------

Cells are the synthesized netlist's. Each row is measured on top of the rows kept above it.

=====  ========================================  ===========  ============  ===============  =======
run    change                                    cells        flip-flops    mutants          kept
=====  ========================================  ===========  ============  ===============  =======
R17    release 1.0, synthesis at effort 2        58,126       9,031         26/30, 17/20     —
R18    synthesis at effort high                  54,775       9,031         (RTL unchanged)  yes
R19    window samples held only where read       54,563       8,791         26/30, 17/20     yes
R20    differentiator products without their     54,900       8,726         —                no
       constant bits
R21    high-pass filter in direct form           53,765       8,351         26/30, 16/20     yes
R22    shared table products of the correlator   52,156       8,124         25/30, 17/20     no
       and the synthesizer
=====  ========================================  ===========  ============  ===============  =======

R18, synthesis effort
  The synthesizer at effort ``high`` also builds at the default effort and keeps the better
  netlist. It took 3,351 cells off the release's RTL (cell area 7,982 to 7,762 µm²), and after
  detailed placement the setup WNS at SS went from -65.7 to -38.0 ps and the update loops from
  +61.2 to +100.4 ps. Effort ``max`` chose the same netlist. Four tries at ``high`` gave 54,408
  cells with an estimated slack of 3 ps instead of 8, and were not taken. Letting the synthesizer
  drop and join registers (register policy ``free``) gave 56,428 cells at effort 2, mostly by
  joining the window's lane copies, which the layout keeps apart on purpose, and the sign-off RTL
  check pairs registers by name, so the policy stays ``keep``.

R19, window
  Each lane's copy of the differentiator window carried all four lanes' samples through three
  words in transit, 992 flip-flops. A lane now holds only the 11 samples that its differentiator
  reads, each loaded from the same sample's copy one word newer, and the three samples that no
  lane reads travel once. Every copy of a sample holds the same value on every cycle, so each
  window is unchanged, and the loads between copies are register to register. 752 flip-flops
  remain.

R20, differentiator products (dropped)
  Trimming the product registers to the bits that can change (the taps' low zero bits and the
  unused sign bits) saved 65 flip-flops but gave 337 more cells, because the synthesizer then
  built the products with other adders. The registers stay at 31 bits, and the edit, made on
  top of R19, was not committed.

R21, high-pass filter
  The estimator's filter was in transposed form, with 21 partial sums and 12 product registers
  (976 flip-flops). It is now a direct form that keeps a 20-sample line, adds the two samples of
  each symmetric tap before weighing them, and sums two taps a stage in a chain of six partial
  sums, each as wide as its bound. Only the first and the closing stage read the newest sample.
  Its output is the same on every cycle except the first 25 after a core reset, where the rounding
  constant reaches the closing stage sooner. No update reads those samples, because a timing pass
  starts at least 258 cycles after a capture begins and its first update comes 42 cycles into the
  pass. The edges of the update-delay budget are unchanged. A 400,000-cycle comparison of the two
  filters on random and full-scale input matched on every other cycle. Writing the filter's
  constant products as shared sums did not pay (5,264 to 5,284 cells in the filter alone), because
  the synthesizer already shares them.

R22, shared table products (held out)
  The spur passes and the resynthesis never overlap (the specification's round schedule), so one
  table-product datapath can serve the correlator and the synthesizer, with assertions on its two
  selects that fail the bench if both users meet (seen failing on a copy of the RTL that starts
  both together). It saved 1,609 cells on top of R21, and the bench and equivalence passed. Its
  mutant draw caught 25 of 30 against the bar of 26. The new survivor inverts bit 1 of the reset
  value of the shared sine product, which every window reloads before a valid product reaches
  it, so no stimulus can tell it from the design. The release needs SIGNOFF PASS and the RTL is
  not changed to remove a survivor, so the change was merged and reverted (merge 41b08aa) and is
  not in release 1.1.

Cells per unit
--------------

Release 1.0 at effort 2 (R17) against release 1.1 (R21). Logic that moved between units with the
window counts where it now feeds.

==========  ========  =======  ========  =======  ========  ========
unit        1.0       flops    1.1       flops    1.0 µm²   1.1 µm²
==========  ========  =======  ========  =======  ========  ========
u_timing    22,401    2,838    20,401    2,398    2,960.7   2,706.4
u_diff      7,747     692      7,573     692      1,004.5   974.2
u_corr      5,138     868      4,813     868      718.2     695.0
u_tcorr     4,621     688      4,450     688      647.4     632.5
u_front     4,308     656      4,068     656      607.4     591.1
u_synth     4,162     647      3,966     647      584.1     571.7
u_level     3,025     587      2,867     587      437.4     426.7
u_window    2,046     992      1,132     752      367.8     247.2
u_seq       1,229     210      1,179     210      163.4     159.5
u_regs      1,152     185      1,050     185      156.7     151.2
u_wave      608       211      607       211      94.4      93.9
u_snap      506       130      506       130      65.6      65.7
u_spur      434       128      413       128      69.3      67.1
u_table     301       75       300       75       42.8      42.7
u_port      264       85       262       85       39.5      39.4
u_pipe      78        35       78        35       13.9      13.9
other       106       4        100       4        9.3       7.4
total       58,126    9,031    53,765    8,351    7,982.5   7,485.8
==========  ========  =======  ========  =======  ========  ========

What limits the count
---------------------

The design stays 3,765 cells above the requirement's figure of about 50,000. The timing estimator
holds 38% of it: the filtered reference needs 18 constant multipliers on an 18-bit derivative line
and three 16 × 19 gradient products, all at one sample a cycle because every sample updates all
three coefficients within the 14-edge budget. The four lanes' differentiators, timing products and
front ends are the full-rate datapath of 4 samples a cycle. The rest is the correlator, synthesizer
and level estimator, whose sharing was tried (R22) and held out for its mutant draw.

Mutant survivors
----------------

R21's draw has the release's survivors and one new control survivor, an inverted reset of the
high-pass filter's sample line (``rtl/adccal_highpass.v``), of the same kind as the release's two
derivative-line survivors. The bars (26 of 30, 14 of 20) are met.

Not checked here
----------------

These runs measured synthesized cells, the bench and the mutants. The layout figures of the new
RTL are in the sign-off record of release 1.1.
