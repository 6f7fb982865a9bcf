ADCCAL interface
================

ADCCAL has a sample input on its south edge, a sample output on its north edge and a register port
on its west edge. This document gives what you see at those ports and in the registers, with the
outcome of every case in which two requests meet on one register or resource. The arithmetic and
the round schedule are in the ADCCAL specification.


Ports
-----

========================  ====  =====  =====  ==============================================
port                      dir   width  edge   timing and use
========================  ====  =====  =====  ==============================================
core_clk                  in    1      south  1.0 ns word clock, at the middle of the edge
in_valid                  in    1      south  0.40 ns input delay to core_clk
in_data                   in    48     south  lane k in bits 12k+11 to 12k, 12-bit two's
                                              complement; over lane k's quarter
out_valid                 out   1      north  0.45 ns output delay to core_clk
out_data                  out   64     north  lane k in bits 16k+15 to 16k, Q12.4
core_rst_n                in    1      west   active low, asynchronous, synchronised inside
reg_clk                   in    1      west   10 ns or slower, asynchronous to core_clk, and
                                              may stop low while the port is idle
reg_rst_n                 in    1      west   active low, asynchronous, synchronised inside
reg_req                   in    1      west   5 ns input delay to reg_clk
reg_we                    in    1      west   5 ns input delay to reg_clk; 1 for a write
reg_addr                  in    10     west   5 ns input delay to reg_clk; word address
reg_wdata                 in    32     west   5 ns input delay to reg_clk
reg_ack                   out   1      west   5 ns output delay to reg_clk
reg_rdata                 out   32     west   5 ns output delay to reg_clk
scan_en                   in    1      west   0 in functional mode; shift enable
test_mode                 in    1      west   0 in functional mode
scan_in                   in    8      west   chain inputs, 5 ns to either clock in shift
scan_out                  out   8      west   chain outputs, low unless test_mode is high
========================  ====  =====  =====  ==============================================

Every input is driven by BUFx4_ASAP7_75t_L and every output drives 10 fF. The block has 50 pins
on the south edge, 65 on the north edge and 98 on the west edge. Supplies VDD and VSS are pins on
M9.

Sample stream
~~~~~~~~~~~~~

Drive one word every ``core_clk`` cycle. Lane 0 holds the oldest sample and lane 3 the newest,
in the converter's output order. A word with ``in_valid`` low is taken as zeros. Each word leaves
on ``out_data``, in the same order, 14 cycles after it entered, with ``out_valid`` equal to its
``in_valid``. Outputs change on every cycle, including words with ``out_valid`` low, which carry
the corrected zero word. During a core reset and until the first word after it has passed, both
``out_valid`` and ``out_data`` are zero.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``reg_clk``:

#. Raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
#. ``reg_ack`` rises when the access is done. For a read, ``reg_rdata`` is valid while ``reg_ack``
   is high.
#. Drop ``reg_req``. Keep the other inputs stable until then.
#. ``reg_ack`` falls. You can raise ``reg_req`` again in the next cycle.

The registers live in the core domain. The request crosses by a two-flop synchroniser, and the held
address and data are taken when the synchronised request rises. The acknowledge returns the same
way, and the read data is captured on the port's side. Outside resets, ``reg_ack`` rises at the
third ``reg_clk`` edge after the one that samples ``reg_req`` high, and falls within two edges after
the one that samples it low.

Counting ``core_clk`` edges from the first that samples the port's raised request, a write takes
effect at the fourth. That edge is the request from which the specification's Estimator, Apply and
Busy sections count. A read returns the value that its register holds after the seventh.


Register map
------------

Addresses are word addresses. Unused bits read as zero and ignore writes. Signed fields are
sign-extended to 32 bits on read, and a write takes only the field's own bits.

=========  =============  =====  ==================================================================
address    name           type   fields
=========  =============  =====  ==================================================================
0x000      CTRL           RW     [0] RUN, [1] ONCE (write 1, reads 0), [2] APPLY (write 1, reads
                                 0), [4] TIMING_EN, [5] OFFSET_EN, [6] GAIN_EN
0x001      STATUS         RO,    [0] BUSY, [1] BANK_VALID, [2] WRITE_DROPPED (write 1 to clear),
                          W1C    [3] READ_BUSY (write 1 to clear), [15:8] BIN_FLAGS,
                                 [31:16] ROUNDS
0x002      STEP           RW     [5:0] s_t, [13:8] s_w, [20:16] s_o, [28:24] s_e
0x003      BIN_EN         RW     [7:0] enable of bins 0 to 7
0x004      RESTARTS       RO     [15:0] failed capture attempts, wraps
0x005      INFO           RO     [7:0] DIFF_TAPS, [15:8] latency in cycles (14)
0x008-00F  BIN0 to BIN7   RW     [7:0] bin index k_b, in units of fs/512
0x010-012  C1 to C3       RW*    [15:0] timing coefficient, Q0.15
0x014-017  OFFSET0 to 3   RW*    [15:0] o_k, Q12.4
0x018-01B  GAIN0 to 3     RW*    [15:0] e_k, Q0.15
0x01C-01F  R0 to R3       RO     [15:0] committed channel timing estimate r_k, Q0.15
0x020-02F  WEIGHT         RW*    [23:0] 0x020 + 2b: cosine weight of bin b; 0x021 + 2b: sine
                                 weight; Q12.11
0x100-1FF  TABLE          RW*    entry i = address - 0x100: [15:0] cos(πi/256), [31:16]
                                 sin(πi/256), Q0.15 each
others     —              —      read as zero, writes ignored
=========  =============  =====  ==================================================================

RW* registers take writes only while ``BUSY`` is clear (see the table of requests that meet).

A core reset clears every register to zero. The table and the snapshots are memories and keep
their contents. C1 to C3, OFFSET, GAIN and WEIGHT hold the estimator's working values, which the
datapath takes at a commit. R0 to R3 show the values in use.

CTRL
~~~~

``RUN`` runs rounds back to back. ``ONCE`` runs one round. ``APPLY`` makes the working values take
effect without a round: it resynthesizes the waveform from the weights and commits. ``RUN`` or
``ONCE`` written after C1 to C3, OFFSET, GAIN or WEIGHT were written while the estimator was stopped
runs an apply first, as if ``APPLY`` had been written with it. A write of 1 to ``ONCE`` or
``APPLY`` while ``BUSY`` is set is ignored and sets ``WRITE_DROPPED``, and the same write's ``RUN``
and enable bits are still taken. ``ONCE`` has no effect while ``RUN`` is set, including a write
that sets both. ``TIMING_EN``, ``OFFSET_EN`` and ``GAIN_EN`` enable the updates of those loops, and
the bins are enabled in ``BIN_EN``.

STATUS
~~~~~~

``BUSY`` is set while a round or an apply is in progress (see the specification's Busy section).
``BANK_VALID`` is set from the first commit after a core reset. ``BIN_FLAGS`` shows each enabled
bin that the latest round or apply treated as disabled because its index is 0 or 128 or a
lower-numbered enabled bin holds the same index. ``ROUNDS`` counts the rounds committed since the
core reset (applies are not counted) and wraps.


Requests that meet
------------------

==========================================  ======================================================
case                                        outcome
==========================================  ======================================================
write to C1-C3, OFFSET, GAIN, WEIGHT or     The write is dropped and ``WRITE_DROPPED`` is set.
TABLE while BUSY                            Only a stopped estimator takes these writes.
read of C1-C3, OFFSET, GAIN or WEIGHT       Returns the working value at the cycle of the read.
while BUSY                                  That cycle is not defined against the estimator's
                                            updates, so the order is free and the value may
                                            change from one read to the next.
read of TABLE while BUSY                    The table belongs to the estimator, and the read
                                            never reaches the memory. It returns zero and sets
                                            ``READ_BUSY``. ``BUSY`` is judged once, at the
                                            fourth core edge of the access (Register port).
write to BIN, BIN_EN, STEP or the CTRL      Taken at once. The round in progress keeps the
enables during a round                      values latched at its capture, and the next capture
                                            takes the new ones. A bin whose index differs from
                                            the one its weights belong to has its weights
                                            cleared when that capture latches the new index.
``RUN`` or ``ONCE`` after C1-C3, OFFSET,    An apply runs first, and the capture of the first
GAIN or WEIGHT were written while stopped   round sees the written values in force.
write to CTRL.RUN = 0 during a round        A round still waiting for its capture is cancelled;
                                            a round past its capture runs to its commit.
write and estimator update on one           Cannot meet: the estimator writes only while BUSY
coefficient or weight                       and the port only while not BUSY. Were they to
                                            meet, the register write would win.
a request during a core reset               Held at the port and performed once the core reset
                                            has ended, against the cleared registers.
a core reset after ``reg_ack`` rose, with   The access is complete and is not performed again.
``reg_req`` still high                      The reset clears its effect, and ``reg_ack`` stays
                                            high until ``reg_req`` falls.
a core reset before ``reg_ack`` rose        Performed after the reset against the cleared
                                            registers, even if the core side had performed it
                                            just before. A write then leaves its value once.
                                            If the core reset's pin falls less than two
                                            ``reg_clk`` cycles plus three core cycles before
                                            ``reg_ack`` rises, the core side may instead have
                                            performed the access before the reset. ``reg_ack``
                                            then rises, a read returns the value from before
                                            the reset, and the reset clears a write's effect.
a request during a register-port reset      Not taken. ``reg_ack`` stays low until the port is
                                            out of reset and the core side is idle.
a request cut by a register-port reset      Either performed once or not at all; the order is
                                            free. The core side takes it only before it has seen
                                            the port's reset pin (release 1.2), never after the
                                            reset. ``reg_ack`` falls at the third ``reg_clk``
                                            edge after the pin is first sampled low.
a request cut by both resets together       Not performed after the core reset (release 1.2).
                                            The core side may have performed it before, and the
                                            core reset clears that effect.
a request in the first cycle after a        Taken once the synchroniser has released the port,
register-port reset ends                    two ``reg_clk`` cycles later, and completed.
a request in the first cycle after a core   Performed in the first core cycle out of reset.
reset ends
sample words during a core reset            Not taken. ``out_valid`` is zero until words
                                            sampled after the reset reach the output.
sample words during a register-port reset   Taken and corrected as usual.
==========================================  ======================================================


Programming
-----------

A typical start:

#. Load the table at 0x100 to 0x1FF with ``round(32767·cos(πi/256))`` in bits 15:0 and
   ``round(32767·sin(πi/256))`` in bits 31:16 (two's complement). The table keeps its contents
   through resets.
#. Write ``STEP``, the bins and ``BIN_EN``.
#. Write ``CTRL`` with ``RUN`` and the loop enables set.
#. Read the coefficients, ``R0`` to ``R3`` and ``STATUS.ROUNDS`` while it runs, or clear ``RUN``,
   wait for ``BUSY`` to fall and read a settled set.

To load values of your own, such as a saved calibration after a core reset, stop the estimator,
write each bin's index before its weights, write the coefficients, levels and weights, and then
write ``APPLY``. The waveform and the new values take effect at a boundary about 4,300 cycles
later. If you write ``RUN`` or ``ONCE`` instead, the same apply runs before the first capture.

Note that a spur weight holds the spur's phase against the word count, which restarts at every core
reset. Weights saved before a reset cancel the spur after it only if the reset ends at the same
phase of the spur's period. Otherwise rotate each bin's cosine and sine weights (c, s) to
(c·cos a + s·sin a, s·cos a - c·sin a) with a = 2πkD/128, where k is the bin's index and D is the
number of words from the old count's word 0 to the new one's, or let the estimator adapt them
again.
