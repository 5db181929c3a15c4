=============================================
Release 1.0 of sync_refiner
=============================================

.. sectnum::

Run
===

Release 1.0 is commit dcca57a. The repository was cloned afresh at that
commit, with an empty build folder, and two commands were run in it one
after the other:

::

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/sync_refiner.toml --release --out build/signoff/release -j 8

``make signoff`` synthesized the RTL (commit dc31936), rebuilt every layout
stage to the final DEF and GDS, built the hand-off views, ran the sign-off
command with ``--record`` and then the own checks. It took 3,035 s (50.6
minutes), and its DRC check ended 42 minutes into the sign-off run. It ended
``SIGNOFF PASS sync_refiner: 30 passed; not applicable: frozen, levels,
faults, record``, and every own check passed. The figures that it wrote to
runs/signoff.csv equal those committed, so the checkout stayed clean.

The release run then took 934 s and ended ``SIGNOFF PASS sync_refiner: 31
passed; not applicable: frozen, levels, faults``, with the record check's 18
figures within their bounds and nothing open. signoff/pending is empty. The
summary lines of both runs are kept in
runs/excerpts/signoff_release_dcca57a.txt.

Figures
=======

The main figures of the release run are given in the table below.

=======================================  ========================  ===============
Figure                                   Value                     Limit
=======================================  ========================  ===============
Setup, func, slow / typical / fast       +0.948 / +2.470 /         0
                                         +3.063 ns
Hold, func, slow / typical / fast        +0.243 / +0.124 /         0
                                         +0.056 ns
Setup, shift, slow / fast                +7.653 / +8.312 ns        0
Hold, shift, fast                        +0.032 ns                 0
clk latency, slow, sign-off parasitics   1.683 to 1.830 ns         2.7 ns
clk skew, slow / typical / fast          0.148 / 0.104 / 0.083 ns  0.6 ns
clk skew, own check, slow / typ / fast   0.171 / 0.092 / 0.062 ns  0.6 ns
Port skew, clk, slow                     0.076 ns                  0.5 ns
Static IR drop, VDD / VSS                0.042 / 0.038 %           3 %
Worst current density ratio              0.097 (Metal1)            1
Power, workload at typical               50.81 mW
DRC markers, LVS, antenna nets           0, clean, 0               0, clean, 0
Mutants, all / control                   93.3 % / 85 %             85 % / 70 %
Coverage, lines / branches               99.9 % / 99.2 %           90 %
step_cycles - 1152 x passes              22                        0 to 24
Die and core area (goals)                3,395,294 / 3,329,758     frozen
                                         um2
Cells after synthesis, placed            49,016, 59,654
Hand-off views rebuilt                   4 of 4 equal              equal
=======================================  ========================  ===============

The clk latency and skew with sign-off parasitics come from ``make
clock-groups`` on the sign-off layout of the same RTL and flow (run record
"Clock tree balanced at the SRAM clock pins", and doc/integration.rst).
Against the full sign-off of the frozen design (commit d3c6ff7), setup at
the slow corner fell from +1.256 to +0.948 ns and hold in shift at the fast
corner from +0.065 to +0.032 ns, while the clk skew fell from 0.507 to
0.148 ns. Holding the bank clock pins back to the registers' mean costs the
bank read path what the tree gains in skew.

What stays open
===============

Three mutant survivors (12, 98 and 108, the bank read register's hold path
and the idle countdowns of lanes 1 and 0) are neither caught nor proved
equal. The survivors 21 and 107 were proved equal at unit level after the
release commit (run record "Last mutant survivors of sync_refiner"). The
sign-off's rtl check proves 9,907 of 10,110 registers, and 203 multiplier
bits rest on its random runs. Metal density, the SRAMs' insides, the SRAM
at -40 C and the abstract in a chip router were not checked, as
doc/integration.rst lists.
