===================================================
130 MHz speed grade: closure of the one layout
===================================================

.. sectnum::

Released layout at 7.692 ns
===========================

The released layout (commit dcca57a) was first timed at the grade's
period, unchanged. ``signoff run signoff/sync_refiner_130.toml --only
timing`` on its final folder and netlist, at commit f288753, ended with
one failed item::

    FAIL  slack        41 of 42 items passed, 124 s
          fail setup/func/slow_1p08V_125C: -0.055243 ns (at least 0),
          u_bank_array.gen_bank[1].u_bank.u_macro/A_DOUT[19] to
          u_bank_array.gen_bank[1].u_bank.read_data[19]$_DFFE_PN0P_/D;
          5 of 20666 endpoints miss, by 0.1311 ns in all

The sdc, constrained, exceptions, clocks, electrical, parasitics and
corners checks passed, and hold was +0.032 ns, the release's figure.

``make path-classes`` (scripts/path_classes.tcl) then sorted every endpoint
below 1 ns of setup slack by class, on that run's layout and parasitics at
the slow corner with the grade's constraints. The table below gives the
result.

================  ==========  ========  ========  ========================================================
Class             Worst (ns)  < 0.1 ns  < 0 ns    Worst path
================  ==========  ========  ========  ========================================================
bank read         -0.055      124       5         bank 1 A_DOUT[19] to read_data[19]
lanes             +0.204      0         0         lane 1 greater[1][0] to metric[1][24]
from ports        +0.452      0         0         res_tready to u_result_stream.res_tdata[17]
decision unit     +0.575      0         0         prep_cell[0] to half_th3[15]
ramp generator    +0.838      0         0         engine_slot[0] to diff[13]
into banks        +4.904      0         0         bank 7 inputs (worst of the nine banks)
to ports          > 1         0         0
================  ==========  ========  ========  ========================================================

Only the bank reads fail or lie under 0.1 ns. Hold does not depend on the
period, and at the fast corner the classes keep the release's figures
(worst func hold +0.056 ns on scan_in[5] into lane 0; the bank reads' hold
at least +2.217 ns and the paths into the banks at least +0.114 ns).

Bank clock offsets
==================

Each bank's worst read path and its clock pins were read from the same run
at the slow corner. Arrivals are given without derates, slack with them.
The offset is the pin's lead over the mean of its 32 read registers that
gives about +0.35 ns on the bank's worst read path. The launch clock moves
earlier by the change of lead times the 1.05 late derate, so the offset is
the present lead plus (0.35 - slack) / 1.05, rounded up to 10 ps.

======  ========  =========  ========  ==========  ==========  ===============
Bank    Pin (ns)  Registers  Lead      Read slack  Into bank   Offset
                  mean (ns)  (ns)      (ns)        slack (ns)  set (ns)
======  ========  =========  ========  ==========  ==========  ===============
0       1.803     1.766      -0.037    +0.031      +5.427      0.27
1       1.808     1.805      -0.003    -0.055      +5.311      0.39
2       1.727     1.783      +0.056    +0.082      +5.340      0.32
3       1.779     1.723      -0.056    +0.022      +5.141      0.26
4       1.788     1.720      -0.069    -0.025      +5.106      0.29
5       1.748     1.753      +0.004    -0.020      +5.339      0.36
6       1.742     1.742      +0.000    +0.083      +5.215      0.26
7       1.709     1.727      +0.019    +0.074      +4.904      0.29
8       1.719     1.721      +0.003    +0.020      +5.201      0.32
======  ========  =========  ========  ==========  ==========  ===============

The offsets are the clock stage's setting ``bank_clock_offsets``. The
stage takes the derates off, pads each bank pin until it lies within one
step (0.04 ns) of its read registers' mean less the offset, and then reads
the constraints again for repair.

Closure at 7.692 ns
===================

The layout stages were run again from the same netlist (synthesis keeps the
release's constraints, and its netlist is byte for byte release 1.0's), with
the grade's constraints from placement on. The floorplan stage reported a
start utilization of 52.06% against its bound of 52.14%. Placement met its
target with +0.082 ns at the estimate, and repair after the tree inserted
788 buffers for setup and 230 for hold. Every stage from floorplan to GDS
took under a minute with eight threads.

The clock stage was run twice. The first run, with bank 0's offset at
0.27 ns, gave bank 0 a lead of 0.250 ns on the routed layout and +0.318 ns
on its worst read path. Its pin had been moved up its branch and then held
back by one buffer, which overshot the target, so the offset was raised to
0.30 ns. The table below compares the two runs, each timed by ``signoff run
... --only timing`` on the final layout, and the own clock check on that
run's parasitics.

=====================================  ============  ==============  ==============
Figure                                 Released      First run       Second run
=====================================  ============  ==============  ==============
setup, func, slow, at 7.692 ns         -0.055 ns     +0.318 ns       +0.348 ns
setup, func, slow, at 8.695 ns         +0.948 ns     +1.321 ns       +1.351 ns
hold, worst of both modes and corners  +0.032 ns     +0.035 ns       +0.037 ns
clk skew, slow                         0.148 ns      0.499 ns        0.499 ns
clk skew, typical                      0.104 ns      0.317 ns        0.311 ns
clk skew, fast                         0.083 ns      0.219 ns        0.216 ns
=====================================  ============  ==============  ==============

The second run is the grade's layout (commit 29c338a). Its path classes
under the grade's constraints are given in the table below, setup at the
slow corner and hold at the fast corner.

================  ============  ============  ============  ============
Class             Setup before  Setup after   Hold before   Hold after
================  ============  ============  ============  ============
bank read         -0.055 ns     +0.348 ns     +2.217 ns     +2.066 ns
into banks        +4.904 ns     +4.439 ns     +0.114 ns     +0.120 ns
lanes             +0.204 ns     +0.450 ns     +0.096 ns     +0.094 ns
from ports        +0.452 ns     +0.545 ns     +0.056 ns     +0.064 ns
decision unit     +0.575 ns     +0.979 ns     +0.106 ns     +0.086 ns
to ports          > 1 ns        > 1 ns        +0.149 ns     +0.176 ns
================  ============  ============  ============  ============

Every bank's worst read path has at least +0.348 ns (bank 2), and bank 1,
the worst of the released layout, has +0.450 ns. The paths into the banks
gave up 0.47 ns of setup at most and kept over 4.4 ns. The read registers'
hold fell by 0.15 ns and kept over 2 ns, because the SRAM's clock-to-output
at the fast corner covers it.

The leads of the bank clock pins over their read registers on the routed
layout, without derates, are given in the table below with the skew across
flip-flops and SRAM clock pins from the own clock check.

========  ======  ======  ======  ======  ======  ======  ======  ======  ======  =========
Corner    0       1       2       3       4       5       6       7       8       Skew
========  ======  ======  ======  ======  ======  ======  ======  ======  ======  =========
slow      0.354   0.435   0.317   0.408   0.362   0.374   0.290   0.365   0.357   0.499 ns
typical   0.219   0.266   0.205   0.262   0.227   0.241   0.186   0.230   0.224   0.311 ns
fast      0.142   0.169   0.137   0.178   0.152   0.163   0.127   0.155   0.151   0.216 ns
========  ======  ======  ======  ======  ======  ======  ======  ======  ======  =========

The leads at the fast corner are 0.39 to 0.44 of those at slow. The slow
skew of 0.499 ns lies above the planned 0.43 ns, because bank 1's pin
arrives 0.435 ns ahead of its registers (the builder's own arrival, which
padding can only delay to within a step of its 0.39 ns offset) and the
latest registers arrive 0.08 ns after the bank registers' mean. It keeps
0.10 ns to the 0.6 ns limit.

Sign-off of both grades
=======================

The full sign-off of each configuration on this layout, with the views
rebuilt from it (commit 70a6243), ended ``SIGNOFF PASS`` with 30 checks
passed and frozen, levels and faults not applicable. The power check of the
130 MHz grade first failed, because the workload ran clk at the 115 MHz
period. The configuration now passes the grade's period to the workload
run, and the grade draws 57.67 mW against 51.09 mW at 115 MHz. The release
of both grades is recorded in the run record "Release 1.1 of sync_refiner".
