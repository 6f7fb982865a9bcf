R17: where release 1.0's cells are
==================================

Release 1.0 (commit 10bcb11) synthesizes to 58,126 cells, against the requirement's figure of
about 50,000. This record gives the cells of each unit, so that the area work that follows is
chosen from measured figures. ``make unit-table`` repeats it on the current netlist.

The synthesized netlist is flat, and only flip-flops, clock gates and memories keep their unit in
their names. ``scripts/unit_cells.py`` gives every other cell to the unit of the nearest register
or memory that it feeds, walking back from every sequential input at once, so the counts add up to
the netlist's total. Logic that feeds registers of two units counts for the nearer one. Areas are
the slow-corner Liberty areas without the memories.

Cells per unit
--------------

Synthesis of commit 10bcb11 at the release's settings (effort 2, every register kept in its own
polarity):

============  =================================  ========  =======  =========  =======
unit          holds                              cells     flops    µm²        share
============  =================================  ========  =======  =========  =======
``u_timing``  timing estimator                   22,401    2,838    2,960.7    38.5%
``u_corr``    spur correlator                    5,138     868      718.2      8.8%
``u_synth``   waveform synthesizer               4,162     647      584.1      7.2%
``u_level``   level estimator                    3,025     587      437.4      5.2%
``u_window``  window                             2,046     992      367.8      3.5%
``u_diff``    differentiators, lanes 0-3         7,747     692      1,004.5    13.3%
``u_tcorr``   timing correction, lanes 0-3       4,621     688      647.4      7.9%
``u_front``   front ends, lanes 0-3              4,308     656      607.4      7.4%
``u_spur``    spur subtract, lanes 0-3           434       128      69.3       0.7%
``u_seq``     sequencer                          1,229     210      163.4      2.1%
``u_regs``    register file                      1,152     185      156.7      2.0%
``u_wave``    wave reader                        608       211      94.4       1.0%
``u_snap``    snapshots                          506       130      65.6       0.9%
``u_table``   table                              301       75       42.8       0.5%
``u_port``    register port                      264       85       39.5       0.5%
``u_pipe``    pipe control                       78        35       13.9       0.1%
other         clock gates, resets, port logic    106       4        9.3        0.2%
total                                            58,126    9,031    7,982.5    100%
============  =================================  ========  =======  =========  =======

The timing estimator holds more than a third of the block. Within it, the high-pass filter on the
corrected samples takes 5,880 cells (976 flip-flops), its differentiator 1,939, and the rest 14,582:
the reference path (the derivative line of 24 words of 18 bits, 18 constant multipliers and the
class sums), three gradient multipliers with their rounding shifters, and the timing product.
The largest register groups by the cells that feed them are the reference products
``even_term[4]`` (785) and ``even_term[1]`` (689), the class sum ``even_sum`` (627), the
gradients ``gradient_1`` to ``gradient_3`` (about 500 each) and the correlator's weights
``weight_cos`` and ``weight_sin`` (991 and 934).

Largest operators
-----------------

``scripts/rtl_operators.py`` elaborates the RTL and lists its operators with the widths that
remain after width reduction. The largest, with the number of copies:

=====================  =================================  ===============  ======
unit                   operator                           widths           copies
=====================  =================================  ===============  ======
differentiators (5)    constant multipliers, h_1 to h_5   17 × 11 to 14    25
differentiators (5)    tap sums                           up to 32 bits    25
differentiators (5)    pre-subtracts                      16 − 16          25
high-pass filter       constant multipliers, f_0 to f_11  16 × 8 to 14     12
high-pass filter       partial sums (transposed form)     up to 32 bits    21
timing estimator       reference constant multipliers     18-19 × 8 to 14  18
timing estimator       gradient multipliers (halves)      8-9 × 19         6
timing correction (4)  timing products (halves)           8-9 × 18         8
front ends (4)         gain products (halves)             8-9 × 16         8
waveform synthesizer   table products (halves)            24 × 8-9         4
spur correlator        table products (halves)            16 × 8-9         4
register file          read multiplexer                   384 bits → 24    1
=====================  =================================  ===============  ======

Flip-flops are 33% of the cell area (2,634 µm²). The window's four lane copies hold 992 of
them, and the timing estimator's high-pass filter 976.
