R44 onward: the low-power variant, release 1.4
==============================================

The variant ``adccal_lp`` is release 1.2's patched RTL with a clock gate on each memory's clock
(specification, low-power variant), implemented anew at 1.0 GHz in release 1.2's outline and
pins. Its stages are the base's, run by ``make lp-*`` in ``build/adccal_lp`` with the settings of
``lp/config.mk``. Power is the sign-off's, at TT on the workload (``test=workload``, 30,267
cycles). The memories' figures rest on their Liberty, which charges clock-pin energy on every
edge whether or not the chip enable is high, so every power figure here is an estimate.

R44: release 1.2's power by group
---------------------------------

Release 1.2's sign-off power report (R30, ``build/signoff/adccal_eco/power/instances.tsv``),
grouped by ``make lp-power-groups POWER_RUN=build/signoff/adccal_eco``. The memories' fixed figures
are the specification's (2.5 mW for each waveform bank, 1.5 mW for each other memory).

==========================  ========
group                       mW
==========================  ========
memories' fixed figures     9.50
memories' clock pins        13.45
memories' pins, switching   0.04
memories' leakage           0.64
clock tree and gates        2.56
registers                   7.71
combinational               5.89
standard cells' leakage     0.03
total                       39.82
==========================  ========

Each memory's clock pin draws 2.69 mW at 1 GHz, 1.345 pJ an edge, in every cycle. The accesses on
the workload, counted by ``make lp-memory-clock`` on the variant's RTL (its function is release
1.2's cycle for cycle, so the counts are release 1.2's too), over 30,263 cycles from the first in
which every chip enable is known:

====================  ========  ==============
memory                accesses  share of cycles
====================  ========  ==============
``u_wave.u_bank0``    16,439    54.3%
``u_wave.u_bank1``    14,080    46.5%
``u_snap.u_raw``      1,024     3.4%
``u_snap.u_cor``      2,048     6.8%
``u_table.u_ram``     9,224     30.5%
====================  ========  ==============

The five memories are accessed in 42,815 of 151,315 memory-cycles (28.3%). Clocked only then,
their clock pins would draw 3.81 mW instead of 13.45 mW, and the block about 30.2 mW against the
specification's 33.0 mW, with the gates' own power and any change of the tree on top. The two
banks add up to more than the cycles because both are enabled in the 256 cycles in which the
synthesizer's write to the idle bank is pending.
