=============================================
Release 1.1 of sync_refiner
=============================================

.. sectnum::

Run
===

Release 1.1 is commit 33c3e71. It signs off one layout in two speed
grades, 115 MHz under signoff/sync_refiner.toml and 130 MHz under
signoff/sync_refiner_130.toml. The repository was cloned afresh at that
commit, with an empty build folder, and three commands were run in it:

::

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/sync_refiner.toml --release --out build/signoff/release -j 7
   signoff run signoff/sync_refiner_130.toml --release --out build/signoff/release_130 -j 7

``make signoff`` synthesized the RTL, rebuilt every layout stage to the
final DEF and GDS, built the hand-off views, ran the sign-off command with
``--record`` for each configuration, one after the other, and then the own
checks. It took 4,795 s (80 minutes) and ended with both verdicts below.
Every own check passed, and the figures that it wrote to runs/signoff.csv
equal those committed, so the checkout stayed clean. Its final DEF is byte
for byte the one that the runs of commit 70a6243 judged.

::

   SIGNOFF PASS sync_refiner: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS sync_refiner_130: 30 passed; not applicable: frozen, levels, faults, record

The two release runs were then started together on the same build folder.
Their verdicts were:

::

   SIGNOFF PASS sync_refiner: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS sync_refiner_130: 31 passed; not applicable: frozen, levels, faults

signoff/pending is empty. The summary lines of all four runs are kept in
runs/excerpts/signoff_release_33c3e71.txt.

Figures
=======

The main figures of the release are given in the table below for both
grades. Hold, the clock tree, the checks of the layout and the checks of
the function do not depend on the grade and are given once.

=======================================  ========================  ========================  ===============
Figure                                   115 MHz                   130 MHz                   Limit
=======================================  ========================  ========================  ===============
clk period                               8.695 ns                  7.692 ns
Setup, func, slow / typical / fast       +1.351 / +2.529 /         +0.348 / +1.526 /         0
                                         +3.098 ns                 +2.095 ns
Hold, func, fast / typical / slow        +0.064 / +0.154 /         the same                  0
                                         +0.287 ns
Setup, shift, slow / typical / fast      +7.744 / +8.120 /         +6.741 / +7.117 /         0
                                         +8.321 ns                 +7.318 ns
Hold, shift, fast / typical / slow       +0.037 / +0.072 /         the same                  0
                                         +0.135 ns
Power, workload at typical               51.09 mW                  57.67 mW
Static IR drop, worst rail               0.041 %                   0.046 %                   3 %
Worst current density ratio              0.117 (Metal1)            0.132 (Metal1)            1
Port skew, clk, slow                     0.080 ns                  0.080 ns                  0.5 ns
clk skew, own check, slow / typ / fast   0.495 / 0.317 / 0.214 ns  the same                  0.6 ns
clk insertion delay, own check, slow     1.734 ns                  the same                  2.7 ns
DRC markers, LVS, antenna nets           0, clean, 0               the same                  0, clean, 0
Mutants, all / control                   93.3 % / 85 %             the same                  85 % / 70 %
Coverage, lines / branches               99.9 % / 99.2 %           the same                  90 %
step_cycles - 1152 x passes              22                        22                        0 to 24
Step of 16 candidates                    60.3 us                   53.3 us
Cells after synthesis, final layout      49,016, 59,684            the same
Scan shift, 8 chains                     11,192 bits, 0 wrong      the same
Hand-off views rebuilt                   4 of 4 equal              4 of 4 equal              equal
=======================================  ========================  ========================  ===============

The own clock check of ``make signoff`` extracts the layout with the
platform's rules at nominal RC. With sign-off's parasitics of each corner
the same layout reads 0.499 / 0.311 / 0.216 ns of skew and at most
1.869 ns of insertion delay at slow (run record "130 MHz speed grade:
closure of the one layout"). The current density is checked at the
130 MHz grade's currents, the larger; the 115 MHz figure comes from the
same check on that configuration's currents at commit 70a6243.

What stays open
===============

Three mutant survivors (the bank read register's hold path and the idle
countdowns of lanes 1 and 0) are neither caught nor proved equal, and the
rtl check proves 9,907 of 10,110 registers, the rest being multiplier bits
on random runs. Metal density, the SRAMs' insides, the SRAM at -40 C and
the IR drop with the chip's own feed were not checked. The abstract was
not read by a chip router. The thinnest margin is hold in ``shift`` at the
fast corner, +0.037 ns.
