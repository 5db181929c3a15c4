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
