ADCCAL specification
====================

ADCCAL corrects the output of one four-way interleaved 12-bit converter running at 4 GS/s. Each
core clock cycle carries one word of four consecutive samples, and lane k of the word always comes
from sub-converter k, so lane and channel are the same index. The block subtracts each channel's
offset, applies its gain, corrects its timing error to first order and subtracts a periodic spur
waveform. A background estimator adapts all of these from snapshots of the stream. The design is
one flat level named ``adccal``, hardened on ASAP7 and closed at 1.0 GHz at the SS corner.

The ports and registers are specified in the interface document (ADCCAL interface). This document
gives the arithmetic, the timing of every stage and round, the behaviour under reset and in test,
the floorplan and the clocking. The reference model (``model/adccal_model.py``) follows it bit for
bit and cycle for cycle where this document says so.

The blind timing estimator follows "Adaptive Calibration of Frequency Response Mismatches in
Time-Interleaved Analog-to-Digital Converters", chapter 3: the Taylor-series model of section 3.2
and the calibration structure of section 3.3. For M = 4 channels it has three timing coefficients
c1, c2, c3 and the modulation vector m[n] = (2cos(πn/2), -2sin(πn/2), (-1)^n). The estimate of
channel k is the sum of c_i m_i[k]:

====  ==================
k     r_k
====  ==================
0     sat16(2c1 + c3)
1     sat16(-2c2 - c3)
2     sat16(-2c1 + c3)
3     sat16(2c2 - c3)
====  ==================

The high-pass identification structure and its LMS update follow "LMS-Based Identification and
Compensation of Timing Mismatches in a Two-Channel Time-Interleaved Analog-to-Digital Converter",
section III, extended to the three coefficients above.


Formats
-------

Every quantity is a two's complement integer. The table gives its width and the scale of one LSB.

=================================================  =====  ========  =========================
quantity                                           bits   format    LSB
=================================================  =====  ========  =========================
converter sample ``raw``                           12     Q11.0     one converter LSB
stream sample after any stage, output, waveform    16     Q12.4     1/16 converter LSB
offset o_k                                         16     Q12.4     1/16 converter LSB
gain correction e_k (the gain is 1 + e_k)          16     Q0.15     2^-15
differentiator output d (all five instances)       18     Q13.4     1/16 converter LSB
filtered reference u_q of the timing estimator     19     Q14.4     1/16 converter LSB
differentiator tap h_j                             16     Q1.14     2^-14
high-pass tap f_m                                  16     Q0.15     2^-15
timing coefficient c_i and channel estimate r_k    16     Q0.15     2^-15 sample period
spur weight (cosine and sine, eight bins)          24     Q12.11    2^-11 converter LSB
table entry, each half                             16     Q0.15     2^-15
=================================================  =====  ========  =========================

Two operators are used throughout. ``sat_N(v)`` clips v to the range of an N-bit signed number.
``rnd_S(v)`` is ``(v + 2^(S-1)) >>> S`` for S ≥ 1 and v itself for S = 0, where ``>>>`` is an
arithmetic shift. It rounds half up, and it is applied once in each stage that drops bits.

Every coefficient, weight, offset and gain update has the same form, completed in one cycle:

.. code-block:: text

   c_new = sat_W(c - rnd_LEAK(c) + g)

where W is the width of c, LEAK is the loop's constant and g is the loop's gradient, already scaled
by its step shift and rounded. The leak rounds half up like every other stage, so values of either
sign decay alike and a value below 2^(LEAK-1) in magnitude does not leak at all. (A plain
``c >>> LEAK`` moves every small negative value up by one LSB an update.) A coefficient can be
updated in consecutive cycles.

========================  ============  =====  ===================  ===========================
loop                      register      LEAK   step shift           gradient width kept
========================  ============  =====  ===================  ===========================
timing coefficients       c1, c2, c3    14     s_t, 0 to 63         18 bits
spur weights              16 weights    20     s_w, 0 to 63         26 bits
offsets                   o0 to o3      12     s_o, 0 to 31         18 bits
gains                     e0 to e3      12     s_e, 0 to 31         18 bits
========================  ============  =====  ===================  ===========================

The hardware saturates g to the width in the last column before the update. The width is two bits
above W, and ``|c - rnd_LEAK(c)|`` stays below 2^(W-1), so a saturated g saturates the result in
the same direction and the value is the same as with the full g.


Datapath
--------

The datapath advances every cycle. A word that enters with ``in_valid`` low enters as raw zeros,
so after a commit its output is the corrected zero word, and its ``out_valid`` is low 14 cycles
later. Latency is fixed at 14 cycles: a word sampled at one
rising edge of ``core_clk`` is sampled by the downstream block, at ``out_data``, 14 rising edges
later. The specification's limit is 16.

=====  ===================  =================================================================
stage  name                 work
=====  ===================  =================================================================
1      input                register the word and ``in_valid`` at the south edge
2-4    front end            ``s = sat16(16·raw - o_k)``, ``y = sat16(s + rnd_15(s·e_k))``
5-7    window               carry every lane's y to all four lanes and wait two words
8-9    differentiator       ``d = sat18(rnd_14(Σ_j h_j·(y[n+j] - y[n-j])))``, j = 1 to H
10-11  timing product       ``t = sat16(rnd_15(r_k·d))``
12     timing subtract      ``x = sat16(y - t)``
13     spur subtract        ``z = sat16(x - w[n mod 512])``
14     output               register the word at the north edge
=====  ===================  =================================================================

Here n = 4·W + k is the sample index of lane k of word W, and H = (DIFF_TAPS - 1)/2. The window
gives each lane the samples y[n-H] to y[n+H], which for DIFF_TAPS up to 15 lie within two words on
either side. Each lane holds in its own registers only the 2H + 1 samples that its differentiator
reads, and each of those registers loads from a copy of the same sample one word newer, so the
copies beside the four lanes carry equal values and the traffic between them is register to
register. Samples that no lane reads travel once, in a shared line.

Differentiator
~~~~~~~~~~~~~~

The differentiator is antisymmetric. Its taps are the least-squares fit of 2Σ h_j sin(jω) to ω
over 0 ≤ ω ≤ 0.8π, rounded to Q1.14. ``model/filters.py`` computes them and writes them into the
RTL (``rtl/adccal_coefficients.vh``). DIFF_TAPS is the sizing parameter, accepted from 7 to 15.
It sets five instances, four in the lanes and one in the timing estimator. The first synthesis,
with the delayed reference in the timing estimator, counted cells at every accepted value (45,117
at 7, 47,259 at 9, 48,474 at 11, 50,770 at 13 and 52,893 at 15), and the design was first built
at 13. The filtered reference (see Timing pass) added about 7,100 cells to the timing estimator.

The tap count is the one nearest the planned size whose images stay within the -70 dBc limit up to
the band edge. With the filtered reference, 7 or 9 taps would come nearer to about 50,000 cells,
but neither meets the limit. The DR-1 check (a full-scale tone with the coefficients for the
converter's skews, ``make_cases.py --image-at-taps``) gives these worst images:

=========  ===============  ===============
DIFF_TAPS  tone at 0.60π    tone at 0.78π
=========  ===============  ===============
7          -69.0 dBc        -60.9 dBc
9          -91.2 dBc        -68.4 dBc
11         -79.4 dBc        -76.3 dBc
13         -84.2 dBc        -84.2 dBc
15         -90.8 dBc        -88.7 dBc
=========  ===============  ===============

The design is therefore built at DIFF_TAPS = 11, the smallest count that meets the limit, and the
planned size is the measured one, 58,126 synthesized cells.

=========  =========================================================  ============  =========
DIFF_TAPS  h_1 … h_H (Q1.14)                                          Σ|taps|       peak gain
=========  =========================================================  ============  =========
7          15180, -5949, 2474                                         2.88          2.29
9          15400, -6345, 2969, -1229                                  3.17          2.36
11         15556, -6627, 3325, -1598, 635                             3.39          2.41
13         15670, -6836, 3592, -1881, 892, -336                       3.57          2.45
15         15757, -6996, 3800, -2104, 1101, -507, 180                 3.72          2.48
=========  =========================================================  ============  =========

The gain exceeds one above about 1 rad, so d has its own 18-bit format and only the product t is
saturated to Q12.4. A full-scale tone at 0.6π gives d of about 61,000 (3,814 converter LSB),
inside the 18-bit range of ±131,071.

Spur waveform
~~~~~~~~~~~~~

The waveform w has 512 samples, held as 128 words of 64 bits in each of two banks. Bits 16k+15 to
16k of bank word a hold w[4a + k]. The active bank is read every cycle at the word phase, a 7-bit
counter that advances every cycle, so word W reads bank word ``phase(W)``. The read is issued ahead
of the spur stage by the memory latency and the transport registers. After a core reset no bank
holds a waveform, and the spur stage subtracts zero until the first commit.


Word numbering and phase
------------------------

Words are numbered from the first word that the input stage samples after a core reset. With
``core_rst_n`` rising between two edges, the synchroniser releases the reset at the second rising
edge after it, and the input stage samples word 0 at the third. Word W has phase ``W mod 128``.
A phase-0 word is a boundary. Captures, resynthesis after an apply and commits all begin at
boundaries, so every round is aligned to the waveform's period.


Estimator
---------

The estimator runs rounds while ``CTRL.RUN`` is set, or one round after ``CTRL.ONCE`` is written.
It works from two snapshots of 256 words at one sample per cycle, and each pass finishes before the
next begins. A round starts at the first boundary B that follows the request by at least two
cycles. Times below count cycles from the cycle in which word B is in the input stage.

=================  =============================  =============================================
phase              cycles after B                 work
=================  =============================  =============================================
capture            0 to 257                       words B to B+255 raw into the raw snapshot,
                                                  and corrected into the corrected snapshot as
                                                  they leave stage 13; ``in_valid`` checked on
                                                  words B-2 to B+257
timing pass        258 to 1,297 (1,040)           raw snapshot through the fifth differentiator,
                                                  the internal correction and the high-pass
                                                  filter, updating c1 to c3
spur pass p        1,298 + 1,036·p, 1,036 each    corrected snapshot, bin p's cosine and sine
                                                  weights; pass 0 also sums for the levels
level update       9,586 to 9,593 (8)             o0 to o3, then e0 to e3, one a cycle
resynthesis        9,594 to 13,701 (4,108)        512 samples × 8 bins into the idle bank
commit             13,824                         the next boundary: the commit word
=================  =============================  =============================================

A round therefore commits 108 periods of 128 cycles after its capture began. The next capture
waits until the commit word has left the pipeline, so with ``RUN`` set it begins at the boundary
B + 13,952, and rounds repeat every 13,952 cycles while the input stays valid.

Each unit of the estimator works only in its own windows of the round:

=====================  ==============================================================
unit                   cycles after B
=====================  ==============================================================
timing estimator       258 to 1,297
spur correlator        1,298 to 9,585, products and weight updates in every pass
level estimator        sums in pass 0 (1,298 to 2,333), gradient stages to 2,337, and
                       the update at 9,586 to 9,593
waveform synthesizer   9,594 to 13,701, or 0 to 4,107 after the boundary of an apply
=====================  ==============================================================

A failed capture moves every later window by the same whole number of periods, an apply runs
alone before any round, and a core reset ends every window. The timing estimator, the correlator
and the synthesizer therefore never work in the same cycle, but the level estimator's sums and
gradient stages overlap the correlator's first two passes. A datapath shared by the correlator and
the synthesizer saved 1,609 cells and was held out of release 1.1 for its mutant check (run R22).

Capture
~~~~~~~

The raw snapshot holds the 48-bit words as sampled. The corrected snapshot holds the 64-bit output
words of the same 256 words. The differentiator reaches two words beyond each end, so the capture
needs ``in_valid`` high on words B-2 to B+257. If it is low on any of them, the attempt fails and
the capture starts again at the first boundary after the invalid word at which the two words before
that boundary were valid, and the round's later phases move by the same whole number of periods.
``RESTARTS`` counts the failed attempts, each one cycle after its invalid word enters stage 1, or
at B for a first attempt that fails on word B-2 or B-1.
Boundaries passed while waiting for two valid words add nothing.

The bins, bin enables, loop enables and step shifts are latched at the start of each capture
attempt (the edge at which word B enters stage 1), together with ``BIN_FLAGS``, and held for the
round. An attempt that fails on word B-2 or B-1 latches nothing. A register write during a round
therefore takes effect at the next capture, and a round never mixes two settings.

A bin's weights belong to the index at which they were adapted or written. When a capture attempt
or an apply latches an index that differs from that one, the bin's cosine and sine weights are
cleared in the next cycle, so the bin adapts from zero at its new index and never plays the old
weights at the new frequency. A weight written while the estimator is stopped makes both of the
bin's weights belong to the bin's index at the time of the write, so you should write ``BINp``
before its weights when you restore a calibration.

Timing pass
~~~~~~~~~~~

The timing pass works on the 1,024 raw samples raw[i], i = 0 to 1,023, where sample i of the
snapshot is lane i mod 4 of snapshot word i div 4. It first subtracts the working offset (the
``OFFSET`` register, which equals the committed one unless you have written it since), because
converter offsets put tones at fs/4 and fs/2 into the band that the filter passes:

.. code-block:: text

   y[i]   = sat16(16·raw[i] - o_(i mod 4))
   d[i]   = sat18(rnd_14(Σ_j h_j·(y[i+j] - y[i-j])))                      H ≤ i ≤ 1023-H
   x[i]   = sat16(y[i] - sat16(rnd_15(r_(i mod 4)·d[i])))
   e[i]   = sat16(rnd_15(Σ_m f_m·x[i-m]))                                 m = 0 to 22
   u_q[i] = rnd_15(Σ_m f_m·m_q[(i-m) mod 4]·d[i-m])                      q = 1, 2, 3
   g_q    = sat18(rnd_(s_t)(e[i]·u_q[i]))
   c_q    = sat16(c_q - rnd_14(c_q) + g_q)

The modulation values are m_1 = (2, 0, -2, 0), m_2 = (0, -2, 0, 2) and m_3 = (1, -1, 1, -1) for
channels 0 to 3. The high-pass filter has 23 symmetric taps with its group delay of 11 samples, a
weighted least-squares design with its stopband from 0 to 0.78π and its passband from 0.86π to π:

.. code-block:: text

   f_0 … f_22 = 238, -410, 520, -475, 191, 379, -1223, 2256, -3337, 4288, -4941, 5173,
                -4941, 4288, -3337, 2256, -1223, 379, 191, -475, 520, -410, 238

The filter is built in direct form: a line of 20 samples, the two samples of each symmetric tap
added before they are weighed, and two taps summed in each stage of a chain of six. Its output
follows the formula on every cycle except the first 25 after a core reset, while the line fills,
and no update reads those samples because a timing pass begins 258 cycles after its capture.

Each gradient multiplies the filtered error by its reference u_q, the modulated derivative passed
through the same high-pass filter. This is the filtered-reference LMS of "Adaptive Calibration of
Frequency Response Mismatches in Time-Interleaved Analog-to-Digital Converters", section 3.3. The
mean correction of a coefficient error is then proportional to H² at the coefficient's images,
where H is the filter's zero-phase response, so it never has the wrong sign. The same section
allows the reference to be only delayed by the filter's group delay of 11 samples, which corrects
in proportion to H itself. Narrowband input can make that negative. For one tone at 0.0996π the
images of c1 and c2 lie at 0.40π and 0.60π in the stopband, where H(0.40π) + H(0.60π) = -0.0116,
and c1 and c2 then diverge from their ideal values.

u_q is exact and needs no saturation. Only the taps of one parity contribute to u_1 and to u_2,
and their magnitudes sum to at most 20,900, while all 23 contribute to u_3 with a sum of 41,689.
With d within ±2^17 every u_q lies within ±167,200, which fits 19 bits (Q14.4). The product
e[i]·u_q[i] therefore stays below 32,768 · 167,200 < 2^33 in magnitude, and every step shift of 34
or more gives g_q = 0.

With S_r = Σ f_m·d[i-m] over the taps m ≡ r (mod 4), and indices of S taken mod 4, the references
are

.. code-block:: text

   u_1[i] = rnd_15(2·(S_i - S_(i+2)))
   u_2[i] = rnd_15(2·(S_(i+1) - S_(i+3)))
   u_3[i] = rnd_15((S_i + S_(i+2)) - (S_(i+1) + S_(i+3)))

so the hardware weighs each derivative by its tap once and combines four class sums by the phase
of i. Because the taps are symmetric, S_1 and S_3 each pair their own taps, and S_0 and S_2 mirror
each other.

A coefficient whose images all lie in the stopband is barely observable, because its reference is
a few hundredths of d. On one tone of 1,800 LSB at 0.0996π, the errors of c1 and c2 do not grow
at step shifts of 15 to 18, where most of their gradients round to zero. At 14 the rounding lets
c1 and c2 drift away from their ideal values by about 40 LSB a round.

Only samples whose whole window lies inside the snapshot produce updates, which is
i = H + 22 to 1023 - H (992 updates at DIFF_TAPS = 11). Every such sample updates all three
coefficients, so each coefficient leaks on every update.

x[i] uses the channel estimate formed from the coefficients after the updates of every sample up to
i - 9, and of none after it. This offset of nine samples is the loop's update delay seen from the
data. The model uses the same offset.

The update delay in cycles counts from the clock edge at which the raw snapshot latches the read
address of the word that holds the newest sample an update uses, y[i+H], to the edge at which the
coefficient register loads the new value. The budget is 14 edges:

========================================  ======
step                                      edges
========================================  ======
snapshot read                             1
serialiser and offset subtract, lane 0-3  1 to 4
differentiator                            2
product                                   2
subtract                                  1
high-pass filter                          2
gradient (product and shift)              2
update                                    1
========================================  ======

Lane 0 of a word therefore updates after 11 edges and lane 3 after 14. The references form beside
the product, subtract and high-pass steps and take the same five edges from d[i], so they do not
lengthen the budget. No transport register fits between the raw snapshot and the timing estimator,
so the estimator stands beside that macro.

Spur passes
~~~~~~~~~~~

Pass p adapts bin p, whose index k_p (``BINp``) is latched at the capture. It runs over the 1,024
corrected samples z[i] with a phase φ_i = (k_p·i) mod 512. The table entry φ_i mod 256 gives the
cosine and sine, each negated (``sat16(-v)``) when φ_i is 256 or more:

.. code-block:: text

   gc      = sat26(rnd_(s_w)(z[i]·cos_i))
   gs      = sat26(rnd_(s_w)(z[i]·sin_i))
   W_cos,p = sat24(W_cos,p - rnd_20(W_cos,p) + gc)
   W_sin,p = sat24(W_sin,p - rnd_20(W_sin,p) + gs)

The snapshot spans exactly two periods of the waveform, so the bins are orthogonal over a pass. A
bin is disabled if its enable bit is clear, if its index is 0 or 128, or if a lower-numbered
enabled bin holds the same index. At 0 and 128 the four offset loops already cancel every component
(fs/4 gives the per-channel patterns (1, 0, -1, 0) and (0, 1, 0, -1)), and a second loop on the
same frequency doubles the loop gain and oscillates. A disabled bin keeps its weights unless a
capture or an apply latches a new index for it (see Capture). It contributes nothing to the
waveform, and its pass still takes its cycles. ``STATUS.BIN_FLAGS``
shows each bin that was enabled but disabled by this rule.

Pass 0 also sums, for each channel k over its 256 samples, ``S_k = Σ z`` and ``A_k = Σ |z|``,
exactly and with the magnitude of -32768 taken as 32768, even when bin 0 is disabled. A disabled bin in passes 1 to 7
reads neither memory.

Level update
~~~~~~~~~~~~

The offset takes the mean of the channel's corrected samples, and the gain the difference between
the mean magnitude over all channels and the channel's own, both scaled by their step shifts:

.. code-block:: text

   o_k = sat16(o_k - rnd_12(o_k) + sat18(rnd_(s_o)(S_k)))
   e_k = sat16(e_k - rnd_12(e_k) + sat18(rnd_(s_e)(A_0 + A_1 + A_2 + A_3 - 4·A_k)))

The gradients are formed at the end of pass 0 with the step shifts latched for the round.
``CTRL.OFFSET_EN`` and ``CTRL.GAIN_EN`` enable these updates, and ``CTRL.TIMING_EN`` the timing
pass's. A disabled loop keeps its values, leak included.

Resynthesis
~~~~~~~~~~~

Resynthesis rebuilds the 512 waveform samples from the weights, one table read a cycle, eight
cycles a sample, and writes four samples into each word of the idle bank:

.. code-block:: text

   acc  = Σ over enabled bins b of (W_cos,b·cos_b(n) + W_sin,b·sin_b(n))
   w[n] = sat16(rnd_22(acc))

with cos_b(n) and sin_b(n) from the table at φ = (k_b·n) mod 512 as in the spur passes. The sum
is exact (44 bits), so only the final rounding and saturation lose bits.

Commit
~~~~~~

At the commit boundary the banks swap and the working values take effect: o_k and e_k at the front
end, r_k (formed from c1 to c3 as above) at the timing product, and the bank at the spur stage. A
commit marker travels with the commit word, and each value switches at its own stage when the
marker reaches it, so the commit word and every later word see the new value at every stage. The
differentiator windows of the two words on either side of the commit word therefore mix old and new
front-end values, and the model computes every word with the values in force at each stage when
that word passed it.

Apply
~~~~~

``CTRL.APPLY`` makes the working values take effect without a round, after you have written
coefficients, weights or levels while the estimator is stopped. Resynthesis starts at the first
boundary B at least two cycles after the request, with the bins and bin enables latched at B, and
the commit follows at B + 4,224. If ``APPLY`` and ``RUN`` or ``ONCE`` are written together, the
apply runs first and the rounds, or the one round, start at the first boundary after its commit
word has left the pipeline, B + 4,352.

A write to C1 to C3, OFFSET, GAIN or WEIGHT while the estimator is stopped is remembered until the
next apply. If ``RUN`` or ``ONCE`` is then written without ``APPLY``, the apply runs first all the
same. The first capture therefore always sees the written values in force, and a restored spur
weight is not counted twice (the first pass would otherwise find the whole spur in the snapshot
and add it to the restored weight).

Busy
~~~~

``STATUS.BUSY`` is set from the cycle after a request until the commit word has left stage 14 (it
falls at B + 13,838 after a round), and stays set between rounds while ``RUN`` is set, and from an apply into the rounds that follow
it. Clearing
``RUN`` cancels a round that ``RUN`` started until its capture completes at B + 257, and ``BUSY``
then falls one cycle after the write takes effect. A round past its capture runs to its commit. A
``ONCE`` round and an apply always run to their commit. ``ROUNDS``,
``BANK_VALID`` and R0 to R3 change within ten cycles after the commit word enters stage 1.


Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each is synchronised into its own domain by two
flip-flops and used synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. Each
clock must therefore run during its reset, for at least three cycles. In test mode the pin drives
the reset directly.

Both the assertion and the release of a reset pass the two synchroniser flip-flops. Number the
core edges from C1, the first that samples ``core_rst_n`` low. The registers that the reset clears,
the outputs among them, are cleared at C3.

At power-up both reset pins must be asserted from the start, and each clock must run for at
least three of its cycles during its own reset. From release 1.2 the two resets may then be
released in either order or together. The port's registers power up unknown, including its
request, so the core side keeps a block on register requests that holds from its own power-up
reset until the port reset has acted (see below). A port reset pin that is first asserted only after
the core side has left its power-up reset cannot help: the core side cannot tell a random power-up
request from a real one. Release 1.1 had no block and required ``core_rst_n`` to stay low until
``reg_rst_n`` had been low for three ``reg_clk`` cycles.

A core reset alone clears the pipeline, the word phase, the estimator, every coefficient, weight,
offset, gain and channel estimate, and the configuration registers. During it ``out_valid`` and
``out_data`` are zero. The memories keep their contents, but no bank is active until the first
commit.

The port withdraws its request from the core side as soon as the acknowledge has crossed back, and
holds ``reg_ack`` on its own side until ``reg_req`` falls. An access whose ``reg_ack`` has risen is
therefore complete, and a core reset after it clears its effect like that of any earlier access,
however long ``reg_req`` stays high. A request whose ``reg_ack`` has not yet risen when a core reset
meets it is held and performed once the reset has ended, against the cleared registers. The core
side may already have performed it before the reset, but the reset clears that first effect, and
performing a write twice leaves the same state as performing it once. The port completes an access
on an acknowledge that its synchroniser sampled two ``reg_clk`` edges earlier. If the core reset's
pin falls less than two ``reg_clk`` cycles plus three core cycles before ``reg_ack`` rises, the
core side may therefore have performed the access before the reset instead. ``reg_ack`` then rises,
a read returns the value from before the reset, and the reset clears a write's effect.

The read data register has no reset, so a read that the port completes on an acknowledge from
before a core reset returns the value that the core side loaded with that acknowledge. A core reset
that clears a raised acknowledge can leave it in the port's synchroniser until the third ``reg_clk``
edge after the reset. The core side therefore takes no request until it has seen three ``reg_clk``
edges after such a reset. The port flips a toggle at every ``reg_clk`` edge, which a two-flop
synchroniser without reset brings into ``core_clk``, and the count runs through the core reset. By
the third edge the port has either completed on the old acknowledge and withdrawn its request, so
the access is not performed again, or it waits for a new acknowledge. The read data therefore never
changes at an edge where the port can capture it. The wait delays only an access that such a reset
met, because outside resets the port raises its next request no earlier than the fourth
``reg_clk`` edge after the acknowledge falls.

=================================================  ============  ======  ===============================
register                                           clock         reset   function
=================================================  ============  ======  ===============================
``u_port.edge_toggle``                             ``reg_clk``   port    flips at every edge
``u_port.u_edge_sync.sync_first``                  ``core_clk``  none    toggle, first stage
``u_port.u_edge_sync.sync_second``                 ``core_clk``  none    second stage
``u_port.edge_last``                               ``core_clk``  none    finds each toggle edge
``u_port.capture_window``                          ``core_clk``  none    edges still to wait, three bits
``u_regs.read_data``                               ``core_clk``  none    read data, loaded in STATE_READ
``u_regs.table_granted``                           ``core_clk``  none    table read granted at ISSUE
=================================================  ============  ======  ===============================

A read of the table is granted or refused once, by ``BUSY`` in the cycle in which the register file
issues it, and the read multiplexer uses that decision. A read that ``BUSY`` refuses returns zero
even if ``BUSY`` falls before its data is selected.

A register-port reset alone clears only the port's side: ``reg_ack`` falls, driven from its
register alone so that no path runs from the reset pin to an output in test mode, and any request
in progress is dropped at the port. The core side completes its half of the handshake, and the port
accepts no new request until the core side is idle again, which takes at most five ``reg_clk``
cycles. The datapath and the estimator are unaffected. No port accepts a transfer while the logic
behind it is in reset.

Register requests are blocked at the core side from a port reset until the synchronised request has
been seen low (release 1.2). The ``reg_rst_n`` pin has a second two-flop synchroniser on
``core_clk``, beside the request's, and ``access_blocked`` is set while that synchroniser shows the
pin low and cleared at the first edge that finds the pin high and the synchronised request low. The
register file takes the synchronised request only while ``access_blocked`` is clear. Number the
``reg_clk`` edges from P1, the first that samples the pin low, and the ``core_clk`` edges from C1,
the first that samples it low:

=====================  ==================================================================
edge                   effect
=====================  ==================================================================
C1, C2                 the pin passes the core side's synchroniser
C3                     ``access_blocked`` is set, within three core cycles of the pin
P1, P2                 the pin passes the port's reset synchroniser
P3                     the port's request falls, and ``reg_ack`` with it
P4                     the held command is cleared, one edge after the request falls
two core edges after   the synchronised request is low, and ``access_blocked`` clears at
P3 and the release     the next edge that also finds the pin high
=====================  ==================================================================

A request that the core side takes before C3 was raised before the reset and is performed once.
P3 comes at least 20 ns after the pin falls, so any later sight of the cut request is blocked. With
a port reset of three cycles the pin can rise just after P3, and its synchroniser can then show the
release one core cycle before the request's synchroniser shows the fall, so a block taken from the
pin alone could open onto the cut request. Holding the block until the synchronised request is low
closes that. The port raises its next request no earlier than the fifth ``reg_clk`` edge after the
pin is first sampled high, and loads the held command on the same edge, so the core side never
reads a partly cleared command.

A core reset forces the synchronised request low, so it also clears the block once the pin is
high, and a core reset alone behaves as in release 1.1. Apart from the read data and the wait for
three ``reg_clk`` edges (see above), the core side keeps no state through its own reset, so a request
whose ``reg_ack`` has not risen is still performed after it unless the port completed on the
acknowledge from before the reset. The
synchroniser of the pin and ``access_blocked`` have no reset of their own: the pin itself sets the
block during the power-up reset. In test mode the pins still drive the resets directly.

=================================================  ============  ======  =========================
register (release 1.2)                             clock         reset   function
=================================================  ============  ======  =========================
``u_port.u_port_reset_sync.sync_first``            ``core_clk``  none    ``reg_rst_n``, first stage
``u_port.u_port_reset_sync.sync_second``           ``core_clk``  none    second stage
``u_port.access_blocked``                          ``core_clk``  none    block on register requests
=================================================  ============  ======  =========================

The only new crossing is the asynchronous ``reg_rst_n`` pin into ``core_clk``, through the two-flop
synchroniser. The block then gates the synchronised request inside ``core_clk``.


Test and clock gating
---------------------

Scan is full, with eight chains stitched by location after the first placement. Chains 0 to 6 hold
``core_clk`` flip-flops and chain 7 ``reg_clk`` flip-flops, and no chain ends on a synchroniser's
first stage. Each scan output is gated by ``test_mode``, so in functional mode it is a constant.
In test mode the memories are disabled and the resets come from the pins. In the ``shift`` mode
both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high.

The timing estimator, the correlator, the level estimator, the synthesizer and the register file
each have their own clock gate, an ICG cell behind a wrapper, opened by ``scan_en`` for shift. A
unit's gate is open while its phase of the round runs and when a register write reaches it.


Clocks and timing
-----------------

=========  ======  =================================  =============================================
clock      period  source                             ports timed to it
=========  ======  =================================  =============================================
core_clk   1.0 ns  converter word clock, south edge,  in_valid and in_data (0.40 ns in), out_valid
                   middle                             and out_data (0.45 ns out)
reg_clk    10 ns   register-port clock, west edge,    reg_* (5 ns each way)
                   asynchronous
=========  ======  =================================  =============================================

Timing is signed off at SS, 0.63 V, 100 °C with 5% OCV on cells and nets and 10% on the memories,
whose Liberty is typical only, with setup uncertainty 30 ps and hold uncertainty 8 ps, and hold
also at FF. Every input is driven by BUFx4_ASAP7_75t_L and every output drives 10 fF. Port delays
count from the mean clock arrival at the registers. Crossings between the clocks and the
asynchronous resets are bounded by ``set_max_delay`` with their hold checks removed, never by clock
groups. Modes are ``func`` and ``shift``.

The update loops (c1 to c3, the weights, the offsets and the gains) form their own path group,
``update_loop``, so every run reports their worst setup slack on its own.


Floorplan
---------

The block is a 5:1 strip between the converter at the south and the down-converter at the north,
at 53% starting utilization. The outline is derived below, under Sizes and margins.

From west to east the strip holds five regions in the order of the data flow. The widths are
shares of the core that the flow scales to the outline:

=============  =========  ==================================================================
region         width      contents
=============  =========  ==================================================================
register       ~4 µm      west pins, the register port's ``reg_clk`` registers with their reset
                          synchroniser, fenced against the west edge
datapath       ~82 µm     lanes 0 to 3 in quarters of ~20.5 µm; lane k's sample pins spread
                          over its own quarter, inputs south and outputs north
bank column    ~46 µm     both waveform banks stacked against the north edge, pins west to the
                          lanes, and the corrected snapshot, pins east to the correlator
spur           ~75 µm     correlator, level estimator, register file, sequencer and
                          synthesizer, with the table at the east end, pins west
timing         ~100 µm    timing estimator, with the raw snapshot flush against the east edge
                          and turned so that its pins face the estimator
=============  =========  ==================================================================

The macros, the pins, the register-port fence and the sample ports' buffers and registers are the
placements that the flow fixes. The other regions guide the floorplan's arithmetic and its density
reports, and the placer keeps each unit where its data flow puts it (fenced lanes cost the update
loops 60 to 200 ps, run R02). The timing estimator stands in one block between the raw snapshot
that it reads and the lanes whose timing coefficients it writes. Its coefficients reach the lanes
through the commit registers in transit, and its update loops stay inside the block. The capture
path from the lanes' input registers to the raw snapshot crosses the strip with more than 500 ps
to spare.

The register file stays beside the state that its read mux gathers (about 630 bits of
coefficients, levels and weights). Only the port's ``reg_clk`` registers and the logic that feeds
them are fenced into a strip against the west edge, sized for 40% utilization (about 1.9 µm
wide). The request's synchroniser into ``core_clk`` stays free, beside the register file that it
strobes. The crossings between the port and the register file therefore span the strip, within
their one-period bound. During global placement the register file's read data and acknowledge
registers, which feed the fence, are held at the centre of the register file, because along a
crossing the placer sees no preference and would otherwise drag them west with the port.

Each lane's sample pins are spread evenly over its quarter, one bit to a slot. Every ``in_data``
and ``out_data`` pin has a port buffer of its own within 5 µm of the pin and its register within
10 µm, measured from the pin's centre to the cell's centre. The flow holds both in the rows at the
pin through placement. 5 µm of wire adds under 1 fF to the pin's load, against 13.5 fF in release
1.0, and 10 µm, half a lane quarter, keeps every bit's register over its own lane and adds a few
ps against the 400 and 450 ps port budgets, so all bits of a word are captured and launched
alike. ``in_valid`` and ``out_valid`` reach every lane, so they are held to no distance and are
judged by their buffer trees instead. The floorplan check reports every port register's distance
from its pin, each sample bit's buffer and register, and the valids' trees, and fails a
register-port register outside the register region or a sample bit beyond its reach.

Each 42 µm macro stands against the north edge with its pin edge facing the logic that reads it,
which leaves a band of rows beneath it. No macro is rotated by 90 degrees, because its M4 pins
would then run against the layer's direction. The lanes' cross traffic, the waveform read and the
coefficient broadcast are registered in transit, so no single-cycle path spans the strip. Signals
route on M1 to M7. SLVT cells are at most 35% of the cells.

Power grid
~~~~~~~~~~

Power is on M8 and M9, with the block's supply pins on M9. The M9 straps are 1.6 µm wide at a
7.2 µm pitch, alternating VDD and VSS, and each M1 and M2 followpin rail rises to every M9 strap
that crosses it by a via stack three cuts wide. M8 runs parallel to the rails and cannot reach
them, so it is laid only over the macros: M5 straps over each macro join its M4 supply pins, and
M8 straps at a 5.4 µm pitch carry their current to M9. No strap runs on M5 to M7 outside the
macros. Static IR drop stays within 3% on each rail, with 2.5 mW for each waveform bank and
1.5 mW for each other memory.

Sizes and margins
-----------------

The outline follows from the synthesis of release 1.1 at DIFF_TAPS = 11: 53,765 cells in
7,485.8 µm², plus macros of 2,478 µm² (two banks of 16.72 × 21.60 µm, two snapshots of
16.72 × 42.00 µm and the table of 8.36 × 42.00 µm). At 53% starting utilization that needs a core
of 18,799 µm². The narrowest strip of whole rows that stays at or under 53% has 227 rows of
0.27 µm, 306.774 × 61.29 µm (18,802 µm², 52.99%, an aspect of 5.005). The die adds a margin of
1.08 µm on each side for the supply pins: 308.934 × 63.45 µm, 19,602 µm². Release 1.0's outline
was 316.71 × 65.07 µm (20,608 µm²) for 58,126 cells.

The design stays above the requirement's figure of about 50,000 cells. Of the 53,765, the timing
estimator holds 20,401: the filtered reference needs 18 constant multipliers on an 18-bit
derivative line and three 16 × 19 gradient products, all at one sample a cycle, because every
sample updates all three coefficients within the 14-edge budget. The four lanes' differentiators
(7,573), timing products (4,450) and front ends (4,068) are the full-rate datapath of four samples
a cycle, at the 11 taps that the image limit needs. The correlator (4,813), synthesizer (3,966)
and level estimator (2,867) follow, and the window, sequencer, register file and the smaller
units hold the rest (run R21, ``runs/r11_area_recovery.rst``).

The 42 µm macros against the north edge leave a band of 19.3 µm of rows beneath them, enough for
the logic to pass under them. The west edge takes 98 pins in 63.5 µm, which leaves about 0.65 µm,
or thirteen M4 tracks, for each pin. The south edge carries 50 pins and the north edge 65, far
below those edges' capacity, so the sample pins of each lane stay over its own quarter.

Every datapath port meets a register directly: an input arrives 400 ps after the clock at the
input register, and an output leaves the output register with 450 ps of the period left to the
down-converter. The memories' clock-to-output is 240 ps with the 10% derate, and every path out of
a macro has a register stage to itself (the tightest, the raw snapshot into the timing
estimator's serialiser). The update loops are one stage each, a three-operand add with the
rounded leak and saturation. The sign-off figures of the release are in the README.

The design is one flat level, so no timing across a hierarchy of hardened blocks applies: the
sign-off command times the whole flat layout, and its levels check has no hardened block to judge.

RTL freeze
----------

The RTL was first frozen at commit 22c0c16 (DIFF_TAPS = 13), with a die of 301.86 × 62.10 µm. From
there on, a change to the RTL needs a reason from a report, a review or a failing test, and is
recorded with it. A second review of the plan (DR-10 to DR-14 in the design review) changed the
RTL at commits 78cac26 and 7e8b538: the filtered reference in the timing estimator, the apply ahead
of a round after stopped writes, the clearing of a moved bin's weights, and the register port's
early release of an acknowledged request. The filtered reference grew the design by 14%, so the
outline was derived again at 53% starting utilization, and the RTL is frozen again at commit
7e8b538 (DIFF_TAPS = 11). Its outline is the frozen outline: die 316.71 × 65.07 µm (20,608 µm²),
core 314.55 × 62.91 µm (19,788 µm²) at 52.86% starting utilization. The specification's limits
carry it as a die area of at most 20,609 µm², and the flow sets the core to these dimensions
(``CORE_WIDTH`` and ``CORE_HEIGHT``) rather than deriving it from each synthesis. Release 1.0
(commit 10bcb11) is built from this RTL and outline.

Release 1.1 recovers area at the same function (runs R17 to R22, ``runs/r11_area_recovery.rst``).
The reason is the requirement's size of about 50,000 cells against release 1.0's 58,126. The RTL
changed in two places, the window's lane copies and the high-pass filter's form, and synthesis
runs at a higher effort. Neither the testbench, the model nor the cases changed, and the output is
bit-exact with the model as before. The outline was derived again from the new synthesis
(53,765 cells) and is frozen with it: die 308.934 × 63.45 µm (19,602 µm²), core
306.774 × 61.29 µm, held by the flow as before. The die-area limit of 20,609 µm² still holds.

Release 1.2 ECO
---------------

Release 1.2 frees the release order of the two resets at power-up (Resets) by a functional ECO on
release 1.1's signed-off layout. The frozen design's testbench, constraints and scripts stay as
they are, and its RTL changed only by the mends of release 1.6. The changes are
patches in ``eco/``, which ``make eco-sources`` applies to a copy under the build folder: the
register port and its connection at the top (``rtl.patch``), the testbench's new case
(``tb.patch``), the four-state reset check's third order (``tb_reset_x.patch``) and one line of the
shift-mode constraints (``constraints.patch``).

The ECO is built in four steps:

#. The patched RTL is synthesized with the frozen design's script and settings.
#. ``eco/patch_netlist.py`` finds the new flip-flops and the register inputs that they reach
   through gates, and copies those inputs' fan-in cones from the new netlist back to registers and
   ports. No frozen gate is reused, so that none takes new loads.
#. ``eco/patch_layout.tcl`` adds the cones to release 1.1's final database. The synchroniser goes
   beside the request's first stage, and each gate that feeds a flip-flop goes beside it. Every
   start cell is locked while the new cells are legalized. Repair is open to the new nets alone.
   The new flip-flops are clocked from the nearest leaf of ``core_clk``'s tree and stitched into
   chain 3 ahead of the request synchroniser's second stage, so no chain ends on a first stage.
   Gates left driving nothing are swept, and the touched nets are routed again. Fill is put back
   wherever no new cell stands.
#. The layout is signed off with ``signoff/adccal_eco.toml``, whose ``[frozen]`` table starts
   from release 1.1's final layout.

The ECO's targets are the frozen figures below, on top of every target of release 1.1. The first
three are hard. The bounds on added cells and rerouted nets are 10% over the trial ECO (run R28),
because the router also moves neighbouring wires and repair adds buffers.

==============================  ===============================================================
figure                          target
==============================  ===============================================================
cells moved                     0
cells resized                   0
cells removed                   only the gates of the replaced cones that the configuration
                                lists (104 in release 1.2, 129 in release 1.6)
cells added                     at most 222 (trial 202)
nets rerouted                   at most 600 (trial 546)
clock tree                      only the three new flip-flops added as sinks
==============================  ===============================================================

1.1 GHz grade (release 1.3)
---------------------------

A converter bin at 4.4 GS/s needs the block at 1.1 GHz. The grade ``adccal_1g1`` is release 1.2's
function implemented anew for a core period of 909 ps, as a drop-in for release 1.2's slot in the
channel. Release 1.2's two layouts stay as they are and ``make signoff`` still rebuilds them.

What stays release 1.2's:

- the patched RTL, the testbench with its two patches, and so every cycle: the 14-cycle latency,
  the timing update 11 to 14 cycles after its sample, one-cycle coefficient and weight updates,
  and resets in any order at power-up;
- the outline (308.934 × 63.45 µm), every signal pin's layer, shape and place, the pin order,
  and the M9 straps that the top's grid joins. The floorplan places each pin from a table
  written from release 1.2's final layout, and the sign-off's ``[frozen]`` check compares pins,
  pin order, outline and the M9 layer with that layout;
- the synthesis. Synthesized against 909 ps, the RTL took 7,713.3 µm², a 54.2% start in the fixed
  core, over the 7,675 µm² budget (run R33), so the grade takes release 1.2's netlist of
  7,433.0 µm² and finds its speed in the layout;
- the clock tree's buffers (BUFx8, BUFx12f, BUFx16f and BUFx24 in LVT), and the mean ``core_clk``
  arrival at the port registers within 5 ps of release 1.2's, so that a top closed with release
  1.2's models keeps its interface timing.

What the grade changes:

- the period of ``core_clk`` (909 ps) and the crossings' bound of one core period (909 ps, and
  5,909 ps for the port reset pin in shift mode). The testbench makes ``reg_clk`` from ten core
  periods, so the grade's bench runs the register port at 9.09 ns, and the grade's functional
  constraints time ``reg_clk`` at that period, tighter than the 10 ns of the specification;
- SLVT cells, which the repair steps behind placement may swap onto late paths. Flip-flops,
  latches and clock gates stay on LVT and RVT, so the high-pass filter's sample line, which
  holds the worst hold paths, keeps its threshold (GR-1), and the hold-repair margins are 10 ps
  at the tree and global route and 8 ps in the ECO round;
- the clock-tree stage's last step: the port registers' leaves are sized up, or a tree buffer goes
  in ahead of a leaf, until the port registers' mean late arrival, timed as that stage times it,
  is release 1.1's at the same stage (233.2 ps). The routed arrival then lands within a few ps of
  release 1.2's (GR-2).

The grade's own targets, beside the locked limits:

==============================  ===============================================================
figure                          target
==============================  ===============================================================
core clock                      909 ps at SS, 30 ps setup and 8 ps hold uncertainty
hold at FF                      at least +5 ps (locked)
latency                         exactly 14 cycles (locked)
synthesized cell area           at most 7,675 µm², a start of at most 54%
port registers' clock           mean arrival within 5 ps of release 1.2's at SS and FF
SLVT share                      at most 35% of the cells
IR drop                         3% per rail with the macro powers scaled to 1.1 GHz
power at the workload           at most 48 mW (locked)
==============================  ===============================================================

Low-power variant (release 1.4)
-------------------------------

A transceiver carries four copies of the block, so its power counts four times. Release 1.2
draws 39.8 mW at TT on the workload, 13.45 mW of it in the five memories' clock pins: each
memory's Liberty charges 1.345 pJ on every clock edge, whether or not its chip enable is high,
while the workload accesses the memories in 28% of their cycles. The variant ``adccal_lp``
clocks each memory only in the cycles in which it is accessed. It is a drop-in for release 1.2
at 1.0 GHz, as the grade is at 1.1 GHz, and releases 1.1 to 1.3 stay as they are.

What stays release 1.2's: the function and every cycle (bit-exact to the model, latency exactly
14, the timing update 11 to 14 cycles after its sample, one-cycle updates), the testbench, the
outline, every pin and the pin order, the M9 straps, the threshold voltages (no SLVT) and the
hand-off set. The pins are placed from the grade's table, the port registers' mean arrival is
held as in the grade, and the hold-repair margins are the grade's.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each memory wrapper puts a clock gate (the units' gate wrapper, ``u_gate``) on its memory's clock.
The gate's enable is the memory's chip enable, the same net as the macro's ``ce_in``, so the gate
opens in exactly the cycles in which the memory reads or writes. The memory's model reads and
writes only on an enabled edge, so outputs are the same cycle for cycle.

======================  ===============================================  ======================
memory                  clocked in a cycle in which                      share of the workload
======================  ===============================================  ======================
``u_wave.u_bank0``, 1   it is the bank being read, or the idle bank      54.3%, 46.5%
                        has a write pending
``u_snap.u_raw``        a capture or timing-pass access is made          3.4%
``u_snap.u_cor``        a capture or spur-pass access is made            6.8%
``u_table.u_ram``       the spur passes or resynthesis read or write it  30.5%
======================  ===============================================  ======================

The bank being read keeps its gate open every cycle, and the gates follow the bank swap at the
period boundary in the cycle of the read select, because the enables are the read select's. The
bank being read is clocked before the first commit too, although its data is not used then; a
gate closed there would save about 1.4 mW more on the workload and is not built.

In test mode the chip enables are low, so the memories stay disabled and their gates closed; the
gates' test enables are tied low. After either reset, in any release order, every gate's enable
must be known once the core reset has acted (three core clock edges), because an unknown enable
puts an unknown on a memory's clock. The four-state check ``make lp-gate-reset-x`` holds the
RTL and the final netlist to this in the three release orders.

Clock tree
~~~~~~~~~~

A gate that drove the memory's clock pin directly would give about 230 ps of slew at TT. The
gate therefore drives release 1.2's hang buffer beside the pin, and takes its clock from the
register tree one level above the nearest branch, so gate and buffer stand in for a tree buffer
and a leaf. The clock-tree stage then moves each gate's tap along the tree and sizes its hang
buffer until the memory's clock pin lands at the mean latency of the registers that feed and read
it. A tap that lies farther than 15 µm from the gate drives a feed buffer (BUFx4 to BUFx24), at
the tap or halfway along the run, so that the tree net gains no more than a short stub. A choice
that moves the mean arrival of the port registers and of one register in sixteen by more than
1 ps is passed over. The raw snapshot memory lies about 110 µm from the nearest branch without
a unit gate between, and is fed this way.

The gate's clock leads the memory's by the hang buffer, so its enable has less time than
``ce_in``. The enable's slack is reported as a class of its own (memory gate enables) beside
memory reads and memory inputs.

Targets
~~~~~~~

==============================  ===============================================================
figure                          target
==============================  ===============================================================
power at TT on the workload     at most 33.0 mW (locked)
setup at SS                     slack at least 0 in every mode, update loops too
hold at FF                      at least +5 ps (locked)
latency                         exactly 14 cycles (locked)
die                             at most 19,602 µm² (locked), release 1.2's outline and pins
memories' clock pins            slew at most 60 ps at TT; latency within 10 ps of the mean of the
                                registers that feed and read the memory, at SS and at FF
port registers' clock           mean arrival within 5 ps of release 1.2's (203.6 ps SS, 125.2 FF)
SLVT share                      none
synthesized cell area           at most 7,675 µm², start utilization 53 ± 1%
IR drop                         at most 3% per rail
==============================  ===============================================================

The power figures rest on the memories' Liberty, which charges clock energy on idle edges, so
the saving and every power figure of the variant are estimates.

2:1 derivative (release 1.5)
----------------------------

A chip floorplan may give each of the four channel blocks a 2:1 slot instead of the 5:1 strip.
The derivative ``adccal_2to1`` is release 1.4's block for such a slot: the same RTL, testbench,
constraints in both modes, synthesis and netlist, the same function, clocks, port budgets and
targets, and the same edges (converter samples on the south long edge, corrected samples on the
north long edge, the register port, its clock and scan on the west short edge). The outline, and
with it the floorplan, pins, power grid and clock tree, is new. The requirement's 5:1 strip
stays met by releases 1.1 to 1.4, which are not changed.

Outline
~~~~~~~

The slot's target, for this level only, is a 2:1 die at 53% starting utilization, judged on the
die because the slot holds the die. The core keeps release 1.4's area, 7,484.7 µm² of cells and
2,477.9 µm² of macros, in whole rows of 0.27 µm and sites of 0.054 µm. With the 1.08 µm margins
the die is 2:1 exactly when the sites number ten times the rows plus 40. The smallest such core
at or under 53% has 358 rows of 3,620 sites:

=====================  ====================  =====================================================
outline                size (µm)             note
=====================  ====================  =====================================================
core                   195.48 × 96.66        18,895 µm², 52.73% at the start
die                    197.64 × 98.82        19,531 µm², aspect 2.000, under the 19,602 µm² limit
357 rows, 3,610 sites  194.94 × 96.39 core   53.02%, over 53%
359 rows, 3,592 sites  193.968 × 96.93 core  core 2.001, but die 196.128 × 99.09 is 1.979:1
=====================  ====================  =====================================================

The floorplan check judges the die's aspect within 1% of 2.0, the core's size and the margins
from the level's settings, and starting utilization within 53 ± 1%.

Regions, fence and macros
~~~~~~~~~~~~~~~~~~~~~~~~~

The regions keep the strip's order from west to east, each taller and narrower:

=============  =========  ==================================================================
region         width      contents
=============  =========  ==================================================================
register       5.40 µm    the register-port fence, against the west edge
datapath       52.0 µm    lanes 0 to 3 in quarters of 13 µm, each lane's inputs south and
                          outputs north over its own quarter
bank column    40.0 µm    both waveform banks stacked from the north edge, pins west to the
                          lanes, and the corrected snapshot back to back, pins east
spur           42.0 µm    correlator, level estimator, register file, sequencer and
                          synthesizer, with the table at the east end, pins west
timing         56.08 µm   timing estimator, with the raw snapshot against the east edge
=============  =========  ==================================================================

The fence holds the port's 272 ``reg_clk`` registers and the logic that feeds them (46.0 µm²) at
40% utilization, as in the strip. A full-height fence would be about 1.2 µm wide, less a row's end
cap, which is narrower than a 1.35 µm scan flop. The fence is therefore a rectangle as wide as the
register region and 79 rows tall (5.40 × 21.33 µm, y 38.88 to 60.21 µm), centred on the west
edge.

Each 42 µm macro stands against the north edge with its pin edge facing its logic, which leaves
about 55.7 µm of rows beneath. The raw snapshot is mirrored top to bottom, pins still west.
The kit's view puts its clock pin at the top of the pin edge, at the die's north-east corner,
where the register tree has no branch. Mirrored, the pin lies at the bottom beside the estimator.
The macro then stands half an M4 pitch (0.024 µm) lower, so that its mirrored M4 pins land on
the tracks, and its top lies 0.036 µm below the core's.

Pins
~~~~

Each lane's sample pins spread evenly over its 13 µm quarter, 1 µm in from each side, with the
strip's reach (port buffer within 5 µm, register within 10 µm of the pin). The 79 register-port
pins (``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
``reg_ack``, ``reg_rdata``) lie in that order on the west edge over the fence's rows. The core
reset, ``test_mode``, ``scan_en`` and scan chains 0 to 3 lie within 10 µm below the fence, and
chains 4 to 7 within 10 µm above it, each group 1 µm from the fence. ``core_clk`` lies at the
middle of the south edge. Pins are on M4 (west) and M5 (south and north).

Power grid
~~~~~~~~~~

The grid is laid anew for the outline with the strip's widths and pitch: 54 M9 straps, 1.6 µm
wide at a 7.2 µm pitch per net, alternating VDD and VSS over the core's height, and every M1 and
M2 rail rises to each M9 strap that crosses it. M8 and M5 straps lie over the macros only.

Clock tree
~~~~~~~~~~

The clock-tree step is release 1.4's, with each memory's gate one level above its hang buffer and
each memory's clock pin at its registers' latency. The derivative's timing models are new, so its
port registers keep the arrival that the tree gives them, and the step that holds release 1.1's
arrival is not run. On the routed wires the raw snapshot's and the table's clock pins land about
15 ps later than the tree's estimate, so the ECO round first sizes each memory's gate (ICGx1 to
ICGx4, RVT or LVT) and hang buffer (BUFx4 to BUFx16f) together for the pin nearest its registers'
mean latency at SS, within the 60 ps slew limit. The hold-repair margins are the grade's (10, 10
and 8 ps).

Targets are release 1.4's (see its table), with the die's outline above in place of release 1.2's
outline and pins, and no bound on the port registers' arrival, which is reported against release
1.4's. Setup is reported against release 1.4's +22.6 ps and not gated on it, because the worst
path lies inside the timing estimator, whose region changes shape.

Register port mends (release 1.6)
---------------------------------

Release 1.6 mends three faults at the ports in the RTL that every level is built from, so each of
the five levels carries them. Each one is described with its mend in the sections above.

=====================  =========================================================================
fault                  mend
=====================  =========================================================================
``ONCE`` with ``RUN``  a write that sets ``RUN`` and ``ONCE`` and starts an apply, or that runs
and an apply           an apply first, no longer leaves a round pending after ``RUN`` is cleared
                       (the sequencer masks ``ONCE`` with ``RUN`` there as in its other branch)
table read as          the read's grant is decided once, in the cycle in which the register file
``BUSY`` falls         issues it (Resets, the registers of the wait)
read met by a core     the read data has no reset, and after a reset that clears a raised
reset                  acknowledge the core side waits for three ``reg_clk`` edges (Resets)
=====================  =========================================================================

The mends add eight flip-flops and change no cycle of an access outside resets. Every layout is
built again from the mended RTL by its own flow: release 1.1's level by the main flow in its frozen
outline, release 1.2's ECO by the same scripts on that new layout, and the grade, the variant and
the derivative by their own flows from the new netlists. Outlines, pins, pin order and the M9
straps stay as they were. The ECO's ``[frozen]`` list of removed cells is written again from the
ECO's own ``eco_removed.txt``, because the replaced cones' gates have new names in the new layout.

Memories
--------

=====================  ================  ===============  ======================================
instance               macro             size (µm)        use
=====================  ================  ===============  ======================================
u_wave/u_bank0, 1      fakeram7_128x64   16.72 × 21.60    active and idle waveform
u_snap/u_raw           fakeram_256x64    16.72 × 42.00    256 raw words, 48 bits used
u_snap/u_cor           fakeram_256x64    16.72 × 42.00    256 corrected words
u_table/u_ram          fakeram7_256x32   8.36 × 42.00     half-wave cosine and sine
=====================  ================  ===============  ======================================

All are single-port with a one-cycle synchronous read, and sit behind wrappers. Their Liberty is
typical only, so figures on their pins are estimates. Their pins are all on the left edge in M4.
The kit's simulation models are stubs or OR their writes, so the project has its own behavioural
models in ``rtl/models``. Memories keep their contents through either reset and power up unknown.
