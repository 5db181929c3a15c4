===============================================
First synthesis of sync_refiner and its LANES
===============================================

.. sectnum::

Run
===

The complete RTL was synthesized at the slow corner against the functional
constraints (8.695 ns), once for each allowed lane count that changes the
rate: LANES = 3, 4 and 6. LANES was set as the top's parameter, so the RTL
was not edited. The run decides LANES, which is the value whose total comes
nearest the plan's 31,000 cells.

The cells of each unit are given in the table below. The counts are cells of
the flat netlist by the path of their unit, without the nine SRAM macros.

==================  ============  ============  ============  ============
Unit                Instances     LANES = 3     LANES = 4     LANES = 6
==================  ============  ============  ============  ============
capture_writer      1             1,833         1,864         1,872
bank_array          1             5,186         5,198         5,154
gold_common         1             117           117           116
gold_generator      8             5,242         5,050         5,306
ramp_generator      1             2,701         2,688         2,675
correlator_lane     LANES         46,925        61,369        93,234
decision_unit       1             4,915         4,970         5,306
result_stream       1             2,109         2,178         2,121
ring_node           1             2,873         2,860         2,875
config_sync         1             1,433         1,432         1,444
top level           1             475           454           522
Total                             73,809        88,180        120,625
==================  ============  ============  ============  ============

Timing and area at each lane count are given in the table below. The
estimate is the synthesis tool's own, with wires, clock tree and port buffers
of a layout. WNS and TNS are timed with ideal clocks and wires by fan-out, at
the 5% late derate of the constraints, before any repair.

==============================  ============  ============  ============
Figure                          LANES = 3     LANES = 4     LANES = 6
==============================  ============  ============  ============
Slack by the layout estimate    +0.27 ns      +0.27 ns      +0.32 ns
WNS, ideal clocks               -1.08 ns      -1.10 ns      -1.34 ns
TNS, ideal clocks               -131 ns       -192 ns       -372 ns
Registers                       11,254        12,880        16,225
Cell area without macros        1.133 mm2     1.337 mm2     1.773 mm2
Cell area with the macros       1.850 mm2     2.055 mm2     2.491 mm2
==============================  ============  ============  ============

Keeping the units as modules costs 0.4% of the cells: a flat synthesis at
LANES = 4 gave 87,856 cells against 88,180. The latest paths end in the lanes: the complex accumulators
(``accum_i``, ``accum_q``) behind the rotator's output register, and the
metric of the magnitudes.

Decision
========

LANES = 3 comes nearest 31,000 cells, at 73,809. Every count is far above the
plan, which gave a lane 4,750 cells and the other units 12,000 together. A
lane takes about 15,500 cells at every count (15,642, 15,342 and 15,539), and
the other units take 26,900 to 27,400. The lane count therefore only moves
the total by 15,500 a lane, and no allowed value comes near the plan.

At LANES = 3 the cells take 1.13 mm2 before scan, against the 0.65 mm2 after
scan from which the plan derived its outline. The outline and the 52%
utilization need a new derivation from these figures.

Equivalence
===========

The netlists at LANES = 3 and 4 were proved equal to the RTL in mode
``replace``, with both clocks listed, glitches on clocks and resets not looked
for, and the RTL's reads past an array's end taken as don't care. Each proof
took under a minute. The first placed netlist of the LANES = 4 synthesis,
with its scan chains stitched, was proved equal to the RTL as well, with
``scan_en`` held at 0 and ``scan_out`` left out of both designs.

After the decision
==================

The package now sets LANES = 3, and the lanes' wide sums were split into one
carry chain a stage. Synthesis of that RTL gives the figures below, and its
netlist is equal to the RTL. The ranking of the lane counts is unchanged.

==============================  ============  ============  ============
Figure                          LANES = 3     LANES = 4     LANES = 6
==============================  ============  ============  ============
Cells without macros            73,349        88,479        120,939
Slack by the layout estimate    +0.02 ns      +0.004 ns     +0.009 ns
WNS, ideal clocks               -1.56 ns      -1.69 ns      -2.25 ns
==============================  ============  ============  ============

The estimate now leaves almost no slack, and the latest path is the lanes'
metric sum (``larger_i`` to ``metric``). A placement of the earlier LANES = 4
netlist met the clock with 0.001 ns to spare, so the estimate agrees with the
layout so far.

Not checked
===========

Hold is not timed in synthesis. The figures rest on the slow corner's
Liberty of the SRAM, and the layout has not been run on these netlists.
