=============================================
First layout of sync_refiner through routing
=============================================

.. sectnum::

Run
===

The netlist of the LANES = 3 synthesis (69,771 cells, 11,243 registers) was
taken through ``make floorplan place cts route`` with the flow at commit
2f48a01, at the slow corner with 5% OCV and the functional constraints. The
run fixes the outline that the netlist's area gives at 52%, and it decided
two points of the flow: the lanes are left to the placer for now, and clock
trunks are routed before all other nets.

Floorplan
=========

The outline follows from the cell area after scan swap plus the nine banks.
The figures of the floorplan report are given in the table below.

=========================  ==========================
Figure                     Value
=========================  ==========================
Die                        2,328.48 x 1,663.20 um
Core                       2,307.36 x 1,648.08 um
Core aspect ratio          1.4000
Cell area after scan swap  1,258,775 um2
Macro area                 717,479 um2
Start utilization          51.97 %
Channel between banks      213.60 um
=========================  ==========================

The floorplan check passed all 80 of its items on the placed design. Its bad
case under tests/cases failed 33 items, as it must.

Stages
======

Each stage's figures are given in the table below. Setup and hold are the
tool's own estimates at the slow corner: ideal clocks at placement,
propagated clocks after the tree, and global-route parasitics after routing.

==========  =========  ======  =========  =========  ===========  ===========
Stage       WNS (ns)   TNS     Hold (ns)  Router     Design area  Utilization
                                          markers    (um2)
==========  =========  ======  =========  =========  ===========  ===========
Placement   +0.913     0       n/a        n/a        2,025,415    53 %
Clock tree  +1.27      0       +0.10      n/a        2,071,196    54 %
Routing     +1.01      0       +0.10      0          2,082,420    55 %
==========  =========  ======  =========  =========  ===========  ===========

The worst placed path runs from bank 0's data output to its read register
(6.77 ns of SRAM access). The scan swap replaced 11,243 registers, eight
chains were stitched (seven of 1,480 or 1,481 registers on clk, one of 882
on ring_clk), and the scan enable got a tree of 1,607 buffers in four levels.

The clk tree has 1.25 to 1.82 ns of latency and 0.56 ns of skew by
``report_clock_skew``, against limits of 2.7 ns and 0.6 ns; ring_clk has 1.08
to 1.22 ns. The early sign-off run on the placed DEF passed lock, sdc,
constrained and exceptions.

Rule report
===========

The rule report on the routed DEF found the counts in the table below.

=====================================  ==========
Item                                   Value
=====================================  ==========
Padded instances kept clear            12,388 of 12,388
Trunk wire below Metal4, not access    0 um
Trunk wire above Metal5                0 um
Trunk wire on Metal4 and Metal5        151,016 um
Metal5 shapes on reserved tracks       0 of 48,784
=====================================  ==========

Trunk routing
=============

On an earlier netlist of the same RTL the router left short hops between
clustered tree buffers on Metal2 and Metal3, although the trunks had their
layer range, and it put trunk wire on TopMetal1. The trunks are now routed
alone between Metal4 and Metal5 while every other net is held, and trunks
that must make way are routed again. The effect on that netlist is given in
the table below.

================================  ==========  ==========
Trunk wire                        Before      After
================================  ==========  ==========
Below Metal4, beyond pin access   1,045 um    28.8 um
Above Metal5                      2,141 um    0 um
Router markers                    0           0
================================  ==========  ==========

The 28.8 um that remained there is one wrong-way Metal3 segment on one net,
which the router's antenna cure put back in each round. The netlist of this
run routed with none.

Lane slices
===========

The floorplan and clocking document (Logic band) gives each lane a vertical
slice of the band. The slices were tried as inclusive regions, one a lane,
west to east ahead of an east zone for the decision unit and the result FIFO. The trials are given in the table below,
with the lane regions' density and the east zone's width.

=====================================  ===========  ===========
Regions                                WNS (ns)     TNS (ns)
=====================================  ===========  ===========
none (the flow as committed)           +0.913       0
lanes at 55 %, east units free         -2.026       -160.86
lanes at 55 %, east zone 250 um        -2.982       -62.06
lanes at 55 %, east zone 320 um        -0.039       -0.05
lanes at 55 %, east zone 360 um        -1.322       -15.16
lanes at 50 %, east zone 320 um        -0.688       -10.16
lanes at 60 %, east zone 320 um        -1.675       -23.37
=====================================  ===========  ===========

With the east units free, the decision unit moved to the west half. With an
east zone the order of the plan held (capture writer east of bank 8, bank
array logic in the centre, lanes 0 to 2 in order, decision unit and result
FIFO at the east edge), but the slack swung by more than 2.9 ns for small
changes of the regions. The lanes are therefore left to the placer until the
regions can be sized with a steadier result.

Not checked
===========

The equivalence check of the placed netlist ended inconclusive (exit 2),
with 468 registers without a partner, because the RTL had changed after this
netlist was synthesized; it was not repeated. Static IR drop, current
density, DRC, LVS and timing on extracted parasitics were not run. A rough
static analysis of an earlier netlist's placement (73 mW at 10% input
activity, fed over every TopMetal1 strap) read 0.50% drop on VDD and 0.41%
on VSS.
