R59 and R60: release 1.5.1
==========================

Release 1.5.1 is commit 623e0bb. It holds release 1.5's five levels, the CI fix of 5c5f317 and the
short README with the release notes, and changes no layout. Both runs started from a clone of
623e0bb with an empty build folder and the machine otherwise idle.

R60: continuous integration
---------------------------

``.ci/run`` with an empty HOME on a clean clone of 623e0bb passed in 25 minutes 49 seconds (1,549 s,
exit 0). It ran the same steps as R58: the base's, the ECO's and the variant's bench, coverage and
mutants, the grade's and the derivative's lock and design checks, and then the four flows through
global placement side by side with their flow checks, floorplan checks and planted faults, the
equivalence proofs and the early sign-off. The derivative's netlist check found release 1.4's
netlist (7d0d7d46…), and the log check that stopped ef29224 passed. R58 took 22 minutes 19 seconds
on 5c5f317 and the clean clone of daff534 20 minutes 57 seconds. The extra three to five minutes
were not traced to a step.
A clean clone of 0724d3a, which adds only this record and the documents that name 623e0bb,
passed ``.ci/run`` again in 20 minutes 27 seconds. The two commits run the same steps, and the
difference of five minutes was not traced.

R59: ``make signoff`` on a fresh clone
--------------------------------------

``make signoff`` ran in 1 hour 38 minutes (98 min 2 s). The five layouts took 9 minutes, three at a
time, and the five levels the rest, three at a time with five threads each. Every final DEF is
byte for byte R57's:

=================  ======================================================================
level              final DEF, SHA-256
=================  ======================================================================
``adccal``         3541d74b6aa621beb732bd9eaa1b276d1e67e598d353f0ab7749216726ddff05
``adccal_eco``     142eaba1b2e1e62a653d162d00a6e5a99a7480b5e5012ecd53d1b459eb333b4b
``adccal_1g1``     78a8ce30360467d23b7a2abf83780b86ae432cca3e30f358f73965ae1243630a
``adccal_lp``      537924fb060ac46822abbd25cfe612d0a3ff9e3fcc55623e2fd4c00fbf5bcc97
``adccal_2to1``    8c6dfba183a7959f68185e7bb738c33226e69ae6a4be50bf4bcaee36612c3fac
=================  ======================================================================

.. code-block:: text

   SIGNOFF PASS adccal_2to1: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS adccal: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS adccal_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS adccal_1g1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS adccal_lp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable outside the project's checkout, where it passes. The record check
passed on every level against ``runs/signoff.csv``, and the frozen check passed for the ECO, the
grade and the variant. Every own check passed on the five layouts:

=================  ========================================================================
level              own checks passed
=================  ========================================================================
``adccal``         scan shift, four-state reset, SLVT share, starting utilization, port-register
                   skew, update loops, floorplan
``adccal_eco``     the same, with the four-state reset in all three release orders
``adccal_1g1``     the ECO's, on the grade's netlist, with the port registers' arrival
``adccal_lp``      the grade's, with gate enables after reset, memory clock latency and slew,
                   and memory clocks against accesses on the workload
``adccal_2to1``    the variant's, with the derivative's floorplan check
=================  ========================================================================

In the same clone ``make handoff``, ``make eco-handoff``, ``make grade-handoff``,
``make lp-handoff`` and ``make 2to1-handoff`` each wrote its set in under two minutes and passed
the timing-model check at SS, TT and FF in both modes. The derivative's set and the variant's hash
the same as the working checkout's, file by file, and differ only in the manifest's first line,
which names the commit.

Figures
-------

These are the figures of the five levels as R59 measured them. The sign-off gives timing, power,
IR drop, clocks, coverage and mutants. The own checks give the update loops, the SLVT share, the
starting utilization, the port registers' place and the memories' clock latency. The hand-off
targets give the timing models. ``in_valid`` is the worst setup slack at SS of the registers
whose worst path the sign-off's timing tables start at ``in_valid``, as the integration notes
count it. The grade's timing is against its 909 ps period.

==============================  ==========  ==========  ==========  ==========  ===========
figure                          adccal      adccal_eco  adccal_1g1  adccal_lp   adccal_2to1
==============================  ==========  ==========  ==========  ==========  ===========
setup at SS, functional         +20.9 ps    +20.9 ps    +16.0 ps    +22.6 ps    +23.6 ps
setup at SS, shift              +403.1 ps   +405.9 ps   +428.0 ps   +520.7 ps   +692.1 ps
outputs at SS                   +351.4 ps   +351.6 ps   +234.4 ps   +354.1 ps   +330.1 ps
``in_valid`` at SS              +138.9 ps   +139.0 ps   +116.5 ps   +171.4 ps   +220.6 ps
hold at FF, both modes          +8.5 ps     +8.5 ps     +10.4 ps    +11.0 ps    +10.2 ps
update loops at SS (own)        +58.4 ps    +58.3 ps    +48.2 ps    +60.6 ps    +58.8 ps
throughput, latency (bench)     4.0, 14     4.0, 14     4.0, 14     4.0, 14     4.0, 14
synthesized cells               53,765      53,241      53,241      53,836      53,836
placed cells                    57,557      57,655      57,776      57,905      58,167
die, µm²                        19,601.9    19,601.9    19,601.9    19,601.9    19,530.8
starting utilization (own)      52.99%      52.71%      52.71%      52.99%      52.73%
IR drop, VDD                    0.687%      0.687%      0.754%      0.526%      0.525%
IR drop, VSS                    0.771%      0.771%      0.846%      0.590%      0.589%
SLVT share (own)                0.0%        0.0%        12.2%       0.0%        0.0%
clock-pin slew at TT            25.0 ps     25.0 ps     24.0 ps     24.3 ps     25.4 ps
port-register skew, SS          4.0 ps      3.1 ps      21.9 ps     13.3 ps     5.4 ps
port-register skew, FF          2.9 ps      3.4 ps      14.8 ps     6.9 ps      6.3 ps
``reg_clk`` skew, SS            0.35 ps     0.33 ps     0.56 ps     0.46 ps     0.62 ps
sample buffers (own)            1.81 µm     1.81 µm     1.80 µm     2.14 µm     1.57 µm
sample registers (own)          2.76 µm     2.76 µm     2.36 µm     2.32 µm     2.41 µm
register-port registers (own)   29.23 µm    29.23 µm    35.71 µm    32.41 µm    15.88 µm
port registers' mean, SS (own)  202.2 ps    203.6 ps    201.0 ps    203.9 ps    190.9 ps
memory clock latency (own)      —           —           —           8.5 ps      6.5 ps
power at TT, workload           39.81 mW    39.82 mW    44.00 mW    30.41 mW    30.00 mW
coverage, lines and branches    99.5, 99.3  99.5, 99.5  99.5, 99.5  99.5, 99.5  99.5, 99.5
mutants, all and control        26, 16      26, 16      26, 16      27, 16      27, 16
timing models, worst            +1.24 ps    +1.24 ps    +1.41 ps    +1.38 ps    -0.49 ps
DRC, router markers, LVS        0, 0, pass  0, 0, pass  0, 0, pass  0, 0, pass  0, 0, pass
==============================  ==========  ==========  ==========  ==========  ===========

Mutants are counted of 30 and of 20. The memory clock latency is the largest difference of a
memory's clock pin from its registers' mean at SS, TT and FF (the variant's corrected snapshot
at SS, the derivative's raw snapshot at FF). The worst model difference is the largest in size of
the judged ones: ``scan_in[0]`` in shift mode at TT with 50 ps edges for release 1.1's layout and
the ECO, ``scan_in[7]`` at SS for the grade, ``scan_in[0]`` at TT for the variant, and
``out_data[13]`` in functional mode at SS for the derivative (the model pessimistic), whose most
optimistic is +0.43 ps (``scan_in[0]``, shift, FF). The derivative's worst functional setup path
runs from ``u_timing.u_highpass.sample_line[10][1]`` to ``gen_stage[5].partial[23]``.

Against the figures of the runs that recorded each level, R59 differs only where it measured
another way. The grade's ``in_valid`` was +118 ps by its own report on the hand-off SPEF (R41),
and the variant's and the derivative's +160 and +216.5 ps were the flow's timing of the final
layout. Release 1.1's model difference was +1.21 ps before R27 judged TT (R24), and the ECO's
starting utilization counts its own synthesis (53,241 cells), where release 1.5.1's README first
gave the outline's 52.99%.

Not run
-------

- Release 1.0's layout was not rebuilt, so its figures stay those of R14 and of its commit's
  records.
- The hand-off sets of release 1.1, the ECO and the grade were not compared with an earlier build,
  because the working checkout held none.
- The CI time was not broken down by step.
