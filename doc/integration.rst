==============================================
Biratnagar-SYNC sync refiner integration notes
==============================================

.. sectnum::

Block
=====

The sync refiner is delivered as one hard block, ``sync_refiner``, on IHP
SG13G2. It takes the FFT output on its west edge, sends result records from
its east edge and is configured over the register ring on its north edge.
The block uses Metal1 to Metal5 and TopMetal1, and it leaves one Metal5
track in four and all of TopMetal2 to the chip.

The block's main figures are given in the table below. The outline was
frozen with the RTL of commit 5acb712 and follows from its synthesis, as
the floorplan document derives. The figures of the delivered layout come
from the release run named in the section Hand-off views.

=====================  ====================================================
Item                   Value
=====================  ====================================================
level                  ``sync_refiner``, flat, one instance on the chip
macros                 nine RM_IHPSG13_1P_512x32_c2_bm_bist
die                    2,180.16 um x 1,557.36 um, 3.3953 mm2
core                   2,159.04 um x 1,542.24 um, 3.3298 mm2, 1.4 to 1
core offset            10.56 um east and 7.56 um north of the die origin
cells                  49,016 after synthesis, 10,110 of them registers,
                       61,439 in the final layout with scan, tree and
                       repair buffers and 1,719 spare cells, fill and
                       antenna cells aside
orientation            R0 only
layers of the block    Metal1 to Metal5 and TopMetal1
supplies               ``VDD`` and ``VSS``, TopMetal1 straps
clocks                 ``clk`` 115 MHz or 130 MHz by grade, ``ring_clk``
                       20 MHz, asynchronous
modes                  ``func`` and ``shift``
=====================  ====================================================

The floorplan, the clock trees and the power grid are specified in the
floorplan document.

Speed grades
============

One layout is signed off at two speed grades, which differ only in the
``clk`` period. Each grade has its own sign-off configuration and
constraints, and both are judged on the same layout, netlist and views
(release 1.2, see the section Hand-off views). The port budgets, ``ring_clk``
and the shift clocks are the same in both. The figures of each grade are
given in the table below, from the release run of each configuration, with
the latencies of the clock table in the section Clocks.

==========================================  ==================  ==================
Figure                                      115 MHz             130 MHz
==========================================  ==================  ==================
signed-off ``clk`` period                   8.695 ns            7.692 ns
setup in ``func``, slow / typical / fast    +1.372 / +2.577 /   +0.369 / +1.574 /
                                            +3.141 ns           +2.138 ns
hold in ``func``, fast / typical / slow     +0.073 / +0.144 /   +0.073 / +0.144 /
                                            +0.285 ns           +0.285 ns
setup in ``shift``, slow / typical / fast   +7.660 / +8.091 /   +6.657 / +7.088 /
                                            +8.314 ns           +7.311 ns
hold in ``shift``, fast / typical / slow    +0.073 / +0.144 /   +0.073 / +0.144 /
                                            +0.285 ns           +0.285 ns
removal in ``shift``, fast / typical /      +0.129 / +0.205 /   the same
slow                                        +0.353 ns
``clk`` latency, slow / typical / fast      1.693 / 1.090 /     the same
(mean)                                      0.746 ns
SRAM clock pin lead, slow                   0.32 to 0.40 ns     the same
power at the workload, typical              51.17 mW            57.76 mW
step of 16 candidates, 6,934 cycles         60.3 us             53.3 us
==========================================  ==================  ==================

The Liberty models serve both grades. Their minimum period for ``clk`` is
the shortest period that sign-off supports with its 5% derates and 0.26 ns
of setup uncertainty, 7.324 ns at the slow corner, and not the nominal
figure of the model writer, so a chip timed with them never accepts a
period that sign-off does not. Only the two grades' periods are signed off. The shift constraints bound the
crossings by one ``clk`` period too, so shift setup is 1 ns smaller at
130 MHz. Hold does not depend on the period.

Ports
=====

Every port group lies on one edge. The block is timed with every input
driven by sg13g2_buf_4 and every output driving 20 fF. Inside the block
each signal port meets a buffer and no other logic. The flow added
sg13g2_buf_4 buffers on 70 inputs and 83 outputs. The groups and their
budgets are given in the table below, and the interface specification lists
every port with its width and function.

=======  ==============================================  ========  ==========================  =============
Edge     Group                                           Clock     Budget in ``func`` (max)    In ``shift``
=======  ==============================================  ========  ==========================  =============
west     FFT stream (``fft_*``), 51 pins                 clk       3.9 ns in and out           10 ns
west     ``rst_n``                                       async     at least 250 ns low         from the port
west     ``scan_in[7:0]``, ``scan_en``, ``scan_mode``    chain     0 in ``func``               10 ns
east     result stream (``res_*``), 66 pins              clk       4.3 ns out and in           10 ns
east     ``scan_out[7:0]``                               chain     4.3 ns out                  10 ns
north    register ring (``ring_*`` data), 18 pins        ring_clk  20 ns in and out            10 ns
north    ``ring_rst_n``                                  async     at least 250 ns low         from the port
north    ``clk``                                         \-        8.695 or 7.692 ns period    40 ns period
north    ``ring_clk``                                    \-        50 ns period                40 ns period
=======  ==============================================  ========  ==========================  =============

The minimum input and output delays are 0 ns. A stream's budget covers both
of its directions, so ``fft_tready`` leaves with 3.9 ns of output delay and
``res_tready`` arrives with 4.3 ns of input delay. The pins lie on Metal3 on
the west and east edges and on Metal4 on the north edge. Their spans in die
coordinates are given in the table below.

=======  ================================  ==================================
Edge     Pins                              Span
=======  ================================  ==================================
west     62                                y = 889.56 to 1,343.16 um
east     74                                y = 776.16 to 1,107.96 um
north    ``clk``                           x = 1,023.36 um
north    ``ring_clk`` and 19 ring pins     x = 1,138.56 to 1,156.80 um
=======  ================================  ==================================

Clocks and resets
=================

Clocks
------

``clk`` must come from the same clock root as the FFT and sync-controller
neighbours, and the chip's tree must balance the neighbours' registers to
the mean clock arrival at the block's registers. The port budgets count from
that mean arrival. The block's own insertion delay is at most 2.7 ns and
its skew at most 0.6 ns. The latency from each clock pin to the registers
and SRAM clock pins is given in the table below. It was measured on the
signed-off layout with sign-off's parasitics of each corner and no derates
(``make clock-groups``).

==========  =======  ========  ========  ========  ========
Clock       Corner   Minimum   Mean      Maximum   Skew
==========  =======  ========  ========  ========  ========
clk         slow     1.287 ns  1.693 ns  1.751 ns  0.464 ns
clk         typical  0.827 ns  1.090 ns  1.136 ns  0.309 ns
clk         fast     0.565 ns  0.746 ns  0.781 ns  0.216 ns
ring_clk    slow     1.265 ns  1.277 ns  1.290 ns  0.025 ns
ring_clk    typical  0.801 ns  0.821 ns  0.832 ns  0.031 ns
ring_clk    fast     0.536 ns  0.558 ns  0.570 ns  0.035 ns
==========  =======  ========  ========  ========  ========

The minimum of ``clk`` is an SRAM clock pin. Each of the nine SRAM clock
pins is scheduled ahead of its own read registers, 0.26 to 0.39 ns at the
slow corner without derates, so that the SRAM's clock-to-output gets more of the cycle
(floorplan document, section SRAM clock pins). The registers alone arrive
within 1.605 to 1.751 ns at slow, 1.036 to 1.136 ns at typical and 0.715 to
0.781 ns at fast. The chip should balance its neighbours of ``clk`` to the
mean, and those of the ring to the ``ring_clk`` mean. The registers that
face the ports lie close to the mean. Sign-off's port skew, the largest
distance of a port register's clock arrival from the mean, is 0.087 ns for
``clk`` at the slow corner in ``func``. The Liberty models carry each
corner's insertion delay as the clock pins' latency, and the latency does
not depend on the grade.

``ring_clk`` is asynchronous to ``clk``. Every crossing between the two is
synchronized inside the block, so the chip must declare the two clocks
asynchronous and must not time paths between them. If the chip derives
``ring_clk`` by division, the divided clock itself drives the ``ring_clk``
pin, and the ring neighbours' budgets count from it. In ``shift`` both clocks
run at 25 MHz.

Resets
------

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are active low and may be asserted at any time, independently. Each must be
held low for at least 250 ns, which is 29 clk periods at 115 MHz, 32.5 at
130 MHz and 5 ring_clk periods. Release needs no timing relation to either clock,
because each reset passes a two-flop synchronizer in its own domain.

While the clk domain is in reset, ``fft_tready`` and ``res_tvalid`` are low,
so beats that the FFT offers then are not taken. ``fft_tready`` rises in the
third clk cycle after ``rst_n`` rises. While the ring domain is in reset,
``ring_out_valid`` is low and ring input is ignored, and the node forwards
frames from the third ring_clk cycle after ``ring_rst_n`` rises. A reset of
one domain alone leaves the other running, as the specification describes
under Reset behaviour.

Supply
======

The block's ``VDD`` and ``VSS`` pins are its vertical TopMetal1 straps, 5.0
um wide at a pitch of 75.6 um per net over the whole block, 28 of ``VDD``
and 29 of ``VSS``. The chip connects to them from its own horizontal TopMetal2 straps,
with TopVia2 at the crossings. There is no other supply connection.

The block's static IR drop is at most 3% per rail, 36 mV at the typical
1.2 V, counted from its TopMetal1 straps. The release runs measured the
figures in the table below on the workload run at the typical corner, each
grade at its own clk period.

=======  ==========  ====================  ====================
Grade    Power       Drop on ``VDD``       Drop on ``VSS``
=======  ==========  ====================  ====================
115 MHz  51.17 mW    0.040% (0.475 mV)     0.047% (0.563 mV)
130 MHz  57.76 mW    0.045% (0.537 mV)     0.053% (0.636 mV)
=======  ==========  ====================  ====================

These figures assume that the chip feeds every TopMetal1 pin shape of the
block, 28 of ``VDD`` and 29 of ``VSS``, at the ideal supply. The chip's own
drop down to the straps adds to it, so the chip may take up to 2.9% of the
supply before the block's straps. The workload draws about 48 mA on each
rail at 1.2 V at 130 MHz, and the grid is checked for 100 mA. Fed only at
the north and south edges of the block, the straps themselves would drop
about 2.8 mV at 100 mA by estimate, and 11.3 mV if fed at one edge only.
The chip's TopMetal2 straps should therefore cross the block over its
height, with enough TopVia2 cuts at every crossing to stay within the kit's
DC limits at 100 mA. At the 130 MHz grade's currents the block's own supply
wires and vias lie at most at 0.120 of their DC current limits, on Metal1
(own check ``make check-current-density``).

Reserved tracks and TopMetal2
=============================

One Metal5 track in four over the block belongs to the chip, for its own
control routing. The tracks are counted from the block's south edge,
starting with the track on the edge, every 1.68 um. No shape of the block
lies on them. TopMetal2 over the whole block also belongs to the chip.

The block's Metal5 straps are 1.0 um wide and centred between reserved
tracks, which leaves exactly the kit's 0.24 um spacing to a wire of 0.20 um
on a reserved track. Chip wires on the reserved tracks must therefore be of
the minimum width of 0.20 um, and must have no via over the block, because
Metal4 and TopMetal1 there belong to the block. The block's origin must lie
on the chip's Metal5 track grid, in the phase that makes its reserved tracks
those of the chip. The abstract leaves a channel of 0.62 um open around
every reserved track and obstructs the rest of Metal1 to Metal5 and
TopMetal1. It has no shape on TopMetal2.

Scan
====

The block has full scan with eight chains, loaded through ``scan_in[7:0]``
on the west edge and unloaded through ``scan_out[7:0]`` on the east edge.
The chains are listed in the table below.

========  ========  =====================================
Chains    Clock     Registers
========  ========  =====================================
0 to 6    clk       every scan register of the clk domain
7         ring_clk  every scan register of the ring domain
========  ========  =====================================

In ``shift`` both clocks run at 25 MHz, and ``scan_mode`` and ``scan_en``
are both 1. ``scan_mode`` forces every clock gate open and takes each reset
straight from its port, past the synchronizer, so the tester controls both
resets. In ``func`` both must be held at 0. In ``func`` each ``scan_out``
follows the last register of its chain.

The tester clocks the chains of both domains at 25 MHz, rising edges
aligned, with ``scan_en`` changing at least 10 ns before a ``clk`` or
``ring_clk`` edge and the scan inputs within their 10 ns budgets. Capture
is a pulse of both clocks with ``scan_en`` at 0 and ``scan_mode`` still 1.
The ``shift`` constraints leave ``scan_en`` free, so every path into a scan
flip-flop is timed at 25 MHz, the functional data input as well as the
scan input, with setup and hold at every corner. Capture at the functional
rate (an at-speed test) is not timed.

The chains are stitched in placement order after the first global
placement. Their lengths in the delivered layout are given in the table
below.

===================  ========  ==========
Chains               Clock     Registers
===================  ========  ==========
0, 1, 2, 4 and 5     clk       1,318 each
3 and 6              clk       1,319 each
7                    ring_clk  882
===================  ========  ==========

The clk chains hold 9,228 registers and the ring chain 882, which are all
10,110 registers of the block. The scan shift simulation of the final
netlist (``make check-scan-shift``) shifts 11,192 bits through every chain
with none wrong.

Spare cells
===========

From release 1.2 the base layers hold 1,719 spare cells, so that a
functional change can be made in the metal layers alone. They are placed
in the placement stage from the settings of the layout scripts, and the
floorplan document derives their mix, grid and reach. Every spare is named
``spare_<cluster>_<role><n>`` and listed with its cell, lower-left corner,
orientation and cluster in views/sync_refiner_spares.txt, which ``make
views`` writes from the final layout and each sign-off run proves equal to
the one just built. Where they stand is given in the table below.

=====================  =======  =================================================
Group                  Count    Where
=====================  =======  =================================================
clusters ``r0c00`` to  66       grid of 11 columns by 6 rows over the band
``r5c10``                       between the bank strips, 196.3 um by 188.3 um
                                apart; the four points on bank 8 stand 25 um
                                beyond its halo
clusters ``cn0`` to    6        one in each channel between banks, 50 um from the
``cn2``, ``cs4`` to             north or south core edge
``cs6``
groups ``bank0g0`` to  99       eleven along each bank's pin edge, 40.1 um apart,
``bank8g10``                    in the row 11 um beyond the bank's halo, beside
                                its read registers
=====================  =======  =================================================

A cluster holds two ``sg13g2_sdfrbpq_1`` (the block's own scan flip-flop
with asynchronous reset), two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``,
two ``sg13g2_inv_1``, one each of ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_a21oi_1`` and ``sg13g2_o21ai_1``, one ``sg13g2_buf_4`` and four
``sg13g2_tielo``. A bank group holds one ``sg13g2_mux2_1``, two
``sg13g2_nand2_1``, one ``sg13g2_inv_1`` and one ``sg13g2_tielo``. The
144 flip-flops are no clock sinks and lie in no chain.

Every spare input is tied low by a tie cell of its own cluster, no tie
cell drives more than eight inputs, and no spare output is loaded. Each
tie means the following.

=====================================  ==============================================
Pin                                    Tied low means
=====================================  ==============================================
flip-flop ``CLK``                      no clock edge: no sink of the clk tree
flip-flop ``RESET_B``                  reset asserted: ``Q`` is 0 from power-up on,
                                       which the netlist's four-state reset run checks
flip-flop ``D``, ``SCD``, ``SCE``      data 0, scan input 0, scan enable off
gate inputs                            a constant output that drives nothing: 1 for
                                       NAND2, NOR2, inverter, AOI21 and OAI21, 0 for
                                       MUX2, XOR2 and BUF4
=====================================  ==============================================

A metal-only change takes a spare as follows. Each input that the change
uses is cut from its tie net where the via or wire joins the input, and
the new net is routed to it; inputs that stay unused keep their tie. A
spare output is joined to the loads that the change gives it. A spare
flip-flop takes as clock a leaf of the clk tree near it: of the 2,517 leaf
nets that drive registers in the delivered layout, 2,494 drive fewer than
eight loads, and the nearest such leaf lies 45 um from a cluster on
average (255 um at most, from channel cluster ``cn2``). Its ``RESET_B``
joins the reset net of a neighbouring functional register of the same
clock, so that it is reset with the block and follows ``scan_mode`` as
they do. Its ``SCE`` and ``SCD`` stay tied, so such a register lies
outside the chains: in ``shift`` it captures its data input and holds it,
and the scan shift bit count stays 11,192. To test it, it must be
stitched into a chain in metal: ``SCD`` from the ``Q`` of a chain
register, that register's successor's ``SCD`` from the new ``Q``, ``SCE``
from a leaf of the scan-enable tree; the chain then grows by one bit.
A changed path must keep its slack: the floorplan document gives the
delay that a spare gate costs with its distance, and the spare reach of
each path class at 7.692 ns.

Hand-off views
==============

Every view is built by ``make views`` from the final layout into
build/views, and ``make signoff`` runs it. The abstract, the five Liberty
models and the spare-cell list are also committed under views/, built at
commit 58b47ab from the layout with spare cells closed at 7.692 ns, and each
sign-off run of either grade proves them equal to those just built.
The figures of these notes come from the sign-off runs of both grades on
that layout and those views, which the run record "Spare cells and release
1.2 of sync_refiner" gives with the release run of release 1.2. The views
serve both grades. They are listed in the table below, with their sizes in
that build.

============================  ===========  ================================================
View                          Size         Content and how it is built
============================  ===========  ================================================
sync_refiner.gds              83.3 MB      the merged stream that sign-off judged, with the
                                           SRAM layouts
sync_refiner.lef              119 kB       abstract: class BLOCK, outline, 157 signal pins
                                           on their edges, ``VDD`` and ``VSS`` on TopMetal1,
                                           obstructions on Metal1 to TopMetal1 that leave
                                           every reserved Metal5 track open
sync_refiner_slow.lib         500 kB       timing model in ``func`` at 1.08 V and 125 C
sync_refiner_typical.lib      500 kB       timing model in ``func`` at 1.20 V and 25 C
sync_refiner_fast.lib         498 kB       timing model in ``func`` at 1.32 V and -40 C
sync_refiner_shift_slow.lib   514 kB       timing model in ``shift`` at 1.08 V and 125 C
sync_refiner_shift_fast.lib   512 kB       timing model in ``shift`` at 1.32 V and -40 C
sync_refiner_spares.txt       141 kB       the 1,719 spare cells, each with its cell,
                                           lower-left corner, orientation and cluster
sync_refiner.v                17.9 MB      final netlist, with scan
sync_refiner_supply.v         22.9 MB      final netlist with supply ports
sync_refiner_*.spef           68 MB each   parasitics at the slow, typical and fast
                                           extraction corners of sign-off
sync_refiner_func_115.sdc     38 kB each   constraints of each mode and grade, with
sync_refiner_func_130.sdc                  port budgets and exceptions resolved to plain
sync_refiner_shift_115.sdc    36 kB each   values and each exception's reason kept
sync_refiner_shift_130.sdc
============================  ===========  ================================================

Each model is written in its own session, from the corner's parasitics and
the 130 MHz grade's constraints without the driving cell and the derates,
so the chip applies its own. The timing arcs do not depend on the period,
so one set serves both grades. The functional models hold setup and hold
at every data input, clock to output at every output for ``clk`` and
``ring_clk``, the pin capacitances and the insertion delay of both trees.
``scan_en`` and ``scan_mode`` carry no arcs there, because ``func`` holds
them at 0, and the shift models give the chip the scan ports and
``scan_en`` at 25 MHz. The model writer leaves out exceptions that end on a
pin, so ``rst_n`` and ``ring_rst_n`` carry plain setup and hold checks
against their clocks in place of the one-period bound and the waived hold
of the constraints. Those checks are stricter than the block needs.

The insertion delay is given as rising and falling arcs, and the chip must
take the rising ones, because every register and SRAM of the block is
clocked on the rising edge. At zero slew the rising arcs of ``clk`` run
from 1.194 to 1.659 ns at the slow corner, 0.774 to 1.083 ns at typical and
0.536 to 0.752 ns at fast. The arcs assume an ideal edge at the pin, so the
chip adds the delay of its own clock driver. The arrival by sink group is
given in the run record "Clock insertion delay of the models against the
clock check", section Arrival by sink group.

Each model's minimum period is the one that sign-off supports at its
corner, the grade's period less the worst setup slack of the checks that
the clock captures, with 5% derates and 0.26 ns of setup uncertainty. The
model writer's own figure is nominal (6.923 ns for ``clk`` at slow on this
layout) and is replaced. The minimum periods are given in the table below,
and each equals the flat figure of both grades, rounded up to the
picosecond.

============  ================  ====================
Model         ``clk`` minimum   ``ring_clk`` minimum
============  ================  ====================
slow          7.324 ns          23.063 ns
typical       6.118 ns          21.963 ns
fast          5.555 ns          21.335 ns
shift slow    19.006 ns         14.758 ns
shift fast    13.736 ns         11.972 ns
============  ================  ====================

Against flat timing of the routed block at the same corner, setup and clock
to output agree within 1% at every port, at both periods, except the setup
of ``ring_in_data[5]`` at the fast corner, which is 2.1 ps (2.6%) larger in
the model. Hold at ``ring_in_data[2]`` is up to 7.5 ps larger in the model.
Both are pessimistic for the chip. The shift models are up to 5.5 ps
optimistic at the reset ports (run record "Hand-off views of the final
sync_refiner layout").

``make check-abstract`` reads the abstract and shows that every one of the
928 reserved tracks is open across the block, that every pin lies on its
edge, and that nothing lies on TopMetal2. The resolved constraints read in
the timer alone, without the sign-off helper, and give the sign-off run's
worst slack. The spare-cell list is written against the spare plan, and its
build stops on any planned spare that the layout lacks.

The kit has no SRAM model at -40 C, so the fast corner takes the cells at
1.32 V and -40 C with the SRAM at 1.32 V and -55 C.

Rule script and compliance report
=================================

The kit's rules are tightened by the rule script flow/kit_rules.tcl, which
every layout stage sources. It holds clock trunks to Metal4 and Metal5, pads
every combinational cell of five or more signal pins by one site on each
side, and obstructs the reserved Metal5 tracks. The compliance report of
scripts/rule_report.tcl judges the routed layout against the three rules
(``make rule-report-routed``, report build/place/rule_report_routed.rpt).
For the delivered layout it reads as given in the table below.

===============================================  ==============================
Rule                                             Delivered layout
===============================================  ==============================
padded cells with five or more signal pins       8,466 of 8,466 (100%)
spare cells placed                               1,719 of 1,719, none of a
                                                 padded master
clock trunk wire on Metal4 and Metal5            76,535 um and 85,248 um
clock trunk wire below Metal4, not pin access    0 um
Metal5 shapes on the 928 reserved tracks         0 of 48,261
===============================================  ==============================

Metal revision
==============

Release 1.3 changes the tracking decision of release 1.2 in the metal
layers alone: a tracking cell returns to search only after two consecutive
tracking steps below THRESH, as the specification gives in its section on
the weak-step rule. At the ports the revision shows only in the result
records and the status, where a held step reads lock 0 and tracking 1 with
overrun 0. Pins, ports, outline, power grid, TopMetal1 and every layer below
Metal1 are those of release 1.2, and so are the port timing, the clock
arrival and the register map. The run record "Metal-only change: two weak
steps before loss of lock" gives the change, its mapping and its sign-off.

Masks
-----

The GDS comparison of the two releases (``make eco-compare-gds``) finds the
masks in the table below changed. Every other layer is identical, the base
layers, TopVia1 and TopMetal1 included.

==========================  ===============================================
Masks                       Change
==========================  ===============================================
Metal2, Metal3, Metal4,     wires of the 57 changed nets, routed again with
Metal5                      every other net held
Via1, Via2, Via3, Via4      the vias of those wires
Metal1                      same drawn area; the landing shapes of the new
                            Via1 cuts lie inside the cell pins
==========================  ===============================================

A chip that moves to the revision re-spins the eight masks Via1 to Metal5.

Spare cells
-----------

The revision takes 18 spare cells from the two clusters next to the
decision unit, ``r3c08`` and ``r3c09``: four ``sg13g2_sdfrbpq_1`` as the
three weak flags and the step's copy of the flag, and 14 gates (five
``sg13g2_nor2_1``, two ``sg13g2_nand2_1``, three ``sg13g2_inv_1``, two
``sg13g2_mux2_1``, one ``sg13g2_xor2_1``, one ``sg13g2_o21ai_1``, and one
``sg13g2_a21oi_1`` used as a NOR2). Each is listed with its function in the
revision's spare-cell list (views/sync_refiner_spares.txt). The other
1,701 spares, 140 flip-flops among them, stay tied as in release 1.2, so
that a later change has the same spares everywhere but in those two
clusters. Each new flip-flop is stitched into one of the clk chains 1, 2, 4
and 5, which now hold 1,319 registers each like chains 3 and 6, while chain
0 keeps 1,318. The longest chain and the tester's shift length are
unchanged.

Views of the revision
---------------------

The revision's views were built by ``make eco-views`` into build/eco/views,
and its abstract, Liberty models and spare-cell list were committed under
eco/views in the release commit, where the revision's sign-off
configurations prove them equal to those just built. The same files now
stand in views/, until release 2.0 replaces them. The abstract is the same as release 1.2's. The
functional models differ from release 1.2's by 1.6 ps at most (slow,
``clk`` to ``scan_out[5]``), and the shift models by 4.1 ps at most, in the
``clk`` minimum period and pulse width. The four new flip-flops hang on
existing leaves of the tree. A chip that keeps the base revision takes
release 1.2's views from its release commit.

Not checked at block level
==========================

The items below were not checked for the block, each for the reason given.

* Metal density. The block has no metal fill, and the sign-off DRC does
  not judge density, because fill is laid at the chip over the whole die.
* SRAM internals. DRC and LVS take the nine RM_IHPSG13_1P_512x32_c2_bm_bist
  banks as the kit's black boxes and check only their edges.
* The SRAM at -40 C. The kit ships no view there, so the fast corner takes
  the SRAM's -55 C view.
* The IR drop with the chip's feed. The figure assumes an ideal supply at
  every TopMetal1 pin shape of the block.
* The abstract in a chip router. It was checked by script only.
* Capture at speed in scan mode, which is not timed and not supported.
* A second metal-only change through the spares. The procedure in the
  section Spare cells was carried out once, for release 1.3 (section Metal
  revision).

Restrictions
============

The integrator must not do any of the following:

* route on Metal1 to TopMetal1 over the block, other than on the reserved
  Metal5 tracks
* place a wire wider than 0.20 um, or any via, on a reserved track over the
  block
* rotate or mirror the block, or place its origin off the chip's Metal5
  track grid
* connect ``VDD`` or ``VSS`` anywhere but on the TopMetal1 straps
* balance the FFT or sync-controller neighbours to a clock root other than
  that of ``clk``
* time paths between ``clk`` and ``ring_clk``, or treat the two as related
* release a reset less than 250 ns after asserting it
* drive ``scan_mode`` or ``scan_en`` high in functional operation
