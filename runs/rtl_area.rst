=========================================
Area round on the search units
=========================================

.. sectnum::

Cause
=====

The first synthesis at LANES = 3 gave 69,762 cells against the plan's 31,000.
A lane took about 14,400 cells, the eight Gold generators 5,273 and the
result FIFO 2,166. The lanes despread each hypothesis with its own adders,
computed the eight magnitudes in parallel, negated sums sixteen times a pass,
and held wide registers behind enable multiplexers. The function and the
specification's arithmetic were left as they were.

Fixes
=====

Each change was checked before its commit by every testbench run in the
simulator and by an equivalence proof of its netlist against the RTL. The
main changes are listed in the table below.

=================================================================  ==============
Change                                                             Cells saved
=================================================================  ==============
Despread from the shared sum and difference, add or subtract       4,909
Two metric units over four cycles, with a running maximum          6,507
Result FIFO entries behind clock gates                             1,053
Gold start states and running state behind clock gates             1,409
Negative sums kept inverted with a round bit                       1,297
One table of sine and cosine pairs                                 840
Whole products in one stage                                        1,843
Snapshot of raw totals, the picked pair inverted                   1,032
Ramp generator and decision unit registers behind clock gates      1,337
=================================================================  ==============

Figures
=======

Synthesis at the slow corner gives the cells by unit in the table below,
before the round (commit 8628d55) and after it (commit 5acb712, which also
reads cell and bank state without indexing past the arrays' ends).

=====================  ==========  ==========
Unit                   Before      After
=====================  ==========  ==========
correlator_lane (3)    43,089      26,617
gold_generator (8)     5,273       3,624
decision_unit          4,742       4,048
ramp_generator         2,611       1,968
result_stream          2,166       1,068
bank_array             5,198       5,228
capture_writer         1,864       1,818
ring_node              2,860       2,857
config_sync            1,432       1,433
gold_common, top       562         381
Total                  69,762      49,042
Cell area              1.095 mm2   0.869 mm2
=====================  ==========  ==========

The layout estimate of synthesis still meets 8.695 ns, with 0.01 ns left,
and the turnaround is unchanged at 22 cycles (``FIGURE step_cycles 6934``).

What stays open
===============

The block is still 58% above the plan's 31,000 cells. A lane holds about
8,870 cells against the plan's 4,750. Its sixteen 25-bit accumulators with
their adders, the four 12 x 10 products of the rotator and the two metric
units take most of it. A three-multiplier rotation, shared lane markers and
directly computed Gold start states were not tried. LANES = 3 still comes
nearest 31,000 (the sweep gave 57,880 cells at LANES = 4 and 76,664 at
LANES = 6 after the round).
