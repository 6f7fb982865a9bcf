R09 to R11: the filtered reference, at 11 taps
==============================================

A second review of the plan found that the timing estimator multiplied the filtered error by a
reference that was only delayed (DR-10 in the design review). The fix passes each modulated
derivative through the same 23-tap high-pass filter, and with three 16 × 19 gradient products in
place of one it added about 7,100 cells to the timing estimator. At DIFF_TAPS = 13 synthesis then
counted 59,103 cells, 16% above the 50,770 of R06.

Placement at 53% starting utilization (R09 at 13 taps, R10 at 11) decided the tap count. The outline
follows from the synthesized area, so both layouts are larger than the first freeze's 299.70 × 59.94
µm core.

==================  ==========  ====================  ===============  ===============  ==============
DIFF_TAPS           cells       core (µm)             global place     detailed place   worst path
==================  ==========  ====================  ===============  ===============  ==============
13, delayed (R06)   50,770      299.70 × 59.94        -11.2 ps         +20.7 ps         lanes
13, filtered        59,103      317.25 × 63.45        -33.2 ps         -25.4 ps         estimator
11, filtered        58,126      314.55 × 62.91        -47.1 ps         +0.6 ps          update loop
==================  ==========  ====================  ===============  ===============  ==============

At 13 taps the worst path ran from the timing estimator's subtract (``corrected_sample``) into the
high-pass filter, in a longer and more crowded estimator region. At 11 taps the lanes and the
estimator both met setup after detailed placement, and the design stays at the tap count that the
requirements plan. The differentiator's accuracy at 11 taps is shown by the DR-1 check (worst
image -79.4 dBc at 0.6π and -76.3 dBc at 0.78π, limit -70 dBc).

R11 ran ``make signoff`` on commit f74ee40 (RTL 7e8b538) with the run's figures recorded into
``runs/signoff.csv``. It gave SIGNOFF PASS (28 checks passed, six not applicable) and every own
check passed.

========================  ==================  ==================
figure                    R06 (13, delayed)   R11 (11, filtered)
========================  ==================  ==================
setup slack, func, SS     +29.2 ps            +25.3 ps
hold slack                +8.4 ps             +7.9 ps
update loops, SS          +94.2 ps            +81.1 ps
cells after routing       54,679              62,374
cell area                 8,035.5 µm²         9,073.4 µm²
utilization, final        58.5%               58.4%
power, workload at TT     41.3 mW             40.9 mW
static IR drop            1.17% / 0.93%       1.12% / 1.13%
die area                  18,746 µm²          20,608 µm²
========================  ==================  ==================

The flow's own figures at each stage of R11 were +18.3 ps setup after the clock trees, +13.0 ps
at global routing and +18.8 ps after detailed routing, with hold at +8.1 ps.

The worst setup path at SS now runs inside the new reference filter, from the derivative line into
a partial sum (``u_timing.derivative_line[12]`` to ``u_timing.even_term[4]``), and the worst hold
path is a scan input in a lane (``u_pipe.phase[0]`` to ``u_spur3.spur_sample[7]/SI``). The update
loops lost 13 ps, to +81.1 ps. Seven mutants survive. Two are new, a lost and an inverted reset of
the derivative line, whose values never reach an update, because the first update of a pass waits
until the line has filled. The ``rtl`` check proved 6,849
of 9,031 registers' next states and left the rest to 64 random runs of 20,000 cycles with no
difference.

``make views`` then wrote the hand-off views from R11's layout (LEF, SS, TT and FF Liberty, each in
a session of its own, netlist, SPEF and SDC) in 37 seconds. Not run: flat timing across a
hierarchy, which has no hardened block to judge.

R12 ran ``make signoff`` on a fresh clone of commit f55129d with an empty build folder and four
threads. Every stage was rebuilt to GDS in the same figures, and it gave SIGNOFF PASS with the
record check passing against R11's ``runs/signoff.csv``, in 43 minutes.
