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

The block's main figures are given in the table below for release 3.0,
the delivered block, whose base layers are built anew from the mended RTL
on release 2.1's outline, pins and flow. The outline was frozen with the
RTL of commit 5acb712 and follows from its synthesis, as the floorplan
document derives. The figures of the delivered layout, the final DEF of
commit 9ffdb03, come from the sign-off runs build/signoff/full (115 MHz)
and build/signoff/full_130 (130 MHz) on the main build of the inputs of
commit 0d074f3, from the own checks of that build and from its views build
(section Hand-off views). Those of the compact derivative, the final DEF of
commit 295f37c, come from the run build/signoff/compact on the same build
(section Second die: compact derivative).

=====================  ====================================================
Item                   Value
=====================  ====================================================
level                  ``sync_refiner``, flat, one instance on the chip
macros                 nine RM_IHPSG13_1P_512x32_c2_bm_bist
die                    2,180.16 um x 1,557.36 um, 3.3953 mm2
core                   2,159.04 um x 1,542.24 um, 3.3298 mm2, 1.4 to 1
core offset            10.56 um east and 7.56 um north of the die origin
cells                  47,153 after synthesis by unit (47,162 in the
                       synthesis total with the nine banks), 10,115 of
                       them registers, 59,425 in the final layout with
                       scan, tree and repair buffers and 1,719 spare
                       cells, the nine banks and fill cells aside
clock gates            139 latch-based gates (sg13g2_slgcp_1), each with
                       its test enable on ``scan_en``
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
(release 3.0, see the section Hand-off views). The port budgets, ``ring_clk``
and the shift clocks are the same in both. The figures of each grade are
given in the table below, from the runs build/signoff/full and
build/signoff/full_130, with the latencies of the clock table in the
section Clocks. The SRAM clock pin lead comes from the own clock check.

==========================================  ==================  ==================
Figure                                      115 MHz             130 MHz
==========================================  ==================  ==================
signed-off ``clk`` period                   8.695 ns            7.692 ns
setup in ``func``, slow / typical / fast    +1.585 / +2.787 /   +0.582 / +1.784 /
                                            +3.269 ns           +2.266 ns
hold in ``func``, fast / typical / slow     +0.092 / +0.185 /   +0.092 / +0.185 /
                                            +0.303 ns           +0.303 ns
setup in ``shift``, slow / typical / fast   +7.599 / +8.058 /   +6.596 / +7.055 /
                                            +8.296 ns           +7.293 ns
hold in ``shift``, fast / typical / slow    +0.092 / +0.185 /   +0.092 / +0.185 /
                                            +0.303 ns           +0.303 ns
removal in ``shift``, fast / typical /      +0.119 / +0.218 /   the same
slow                                        +0.386 ns
``clk`` latency, slow / typical / fast      1.533 / 0.992 /     the same
(mean)                                      0.677 ns
SRAM clock pin lead, slow                   0.259 to 0.385 ns   the same
power at the workload, typical              42.39 mW            47.84 mW
step of 16 candidates, 6,934 cycles         60.3 us             53.3 us
==========================================  ==================  ==================

The Liberty models serve both grades. Their minimum period for ``clk`` is
the shortest period that sign-off supports with its 5% derates and 0.26 ns
of setup uncertainty, 7.111 ns at the slow corner, and not the nominal
figure of the model writer, so a chip timed with them never accepts a
period that sign-off does not. Only the two grades' periods are signed
off. The shift constraints bound the crossings by one ``clk`` period too,
so shift setup is 1 ns smaller at 130 MHz. Hold does not depend on the
period.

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
east     74                                y = 763.56 to 1,048.32 um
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
its skew at most 0.6 ns. The mean latency from each clock pin to the
block's registers is given in the table below, from sign-off's clock check
on release 3.0's layout with sign-off's parasitics of each corner (runs
build/signoff/full and full_130). It is the same in both grades and both
modes.

==========  =======  ============
Clock       Corner   Mean arrival
==========  =======  ============
clk         slow     1.533 ns
clk         typical  0.992 ns
clk         fast     0.677 ns
ring_clk    slow     1.164 ns
ring_clk    typical  0.737 ns
ring_clk    fast     0.490 ns
==========  =======  ============

The least and largest arrival and the skew over flip-flops and SRAM clock
pins are measured by the own clock check (``make check-clocks``, nominal
extraction) on release 3.0's layout: 1.045 to 1.511 ns with 0.466 ns of
skew at slow, 0.671 to 0.974 ns with 0.302 ns at typical and 0.454 to
0.659 ns with 0.205 ns at fast, over 9,242 sinks. The models' rising ``clk`` arcs
span 1.078 to 1.577 ns at the slow corner (section Hand-off views). Each of
the nine SRAM clock pins is scheduled ahead of its own read registers, so
that the SRAM's clock-to-output gets more of the cycle (floorplan document,
section SRAM clock pins). On release 3.0's layout the own clock check gives
leads of 0.259 to 0.385 ns at the slow corner and 0.113 to 0.166 ns at the
fast corner, without derates. The chip should balance its neighbours of
``clk`` to the mean, and those of the ring to the ``ring_clk`` mean. The
registers that face the ports lie close to the mean. Sign-off's port skew,
the largest distance of a port register's clock arrival from the mean, is
0.035 ns for ``clk`` at the slow corner in ``func``, and 0.106 ns in
``shift``, where every chain register counts as a port register. The
Liberty models carry each corner's insertion delay as the clock pins'
latency, and the latency does not depend on the grade.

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
so beats that the FFT offers then are not taken. While the ring domain is
in reset, ``ring_out_valid`` is low and ring input is ignored. The clock
edges at which the FFT stream and the ring node take their first data after
a release are given in the specification, section 2.2 Resets. A reset of
one domain alone leaves the other running, as the specification describes
in section 6.5 Reset behaviour.

Supply
======

The block's ``VDD`` and ``VSS`` pins are its vertical TopMetal1 straps, 5.0
um wide at a pitch of 75.6 um per net over the whole block, 28 of ``VDD``
and 29 of ``VSS``. The chip connects to them from its own horizontal TopMetal2 straps,
with TopVia2 at the crossings. There is no other supply connection.

The block's static IR drop is at most 3% per rail, 36 mV at the typical
1.2 V, counted from its TopMetal1 straps. The sign-off runs
build/signoff/full and full_130 measured the figures in the table below
for release 3.0 on the workload run at the typical corner, each grade at
its own clk period.

=======  ==========  ====================  ====================
Grade    Power       Drop on ``VDD``       Drop on ``VSS``
=======  ==========  ====================  ====================
115 MHz  42.39 mW    0.038% (0.454 mV)     0.038% (0.450 mV)
130 MHz  47.84 mW    0.043% (0.513 mV)     0.042% (0.508 mV)
=======  ==========  ====================  ====================

These figures assume that the chip feeds every TopMetal1 pin shape of the
block, 28 of ``VDD`` and 29 of ``VSS``, at the ideal supply. The chip's own
drop down to the straps adds to it, so the chip may take up to 2.9% of the
supply before the block's straps. The workload draws about 40 mA on each
rail at 1.2 V at 130 MHz, and the grid is checked for 100 mA. Fed only at
the north and south edges of the block, the straps themselves would drop
about 2.8 mV at 100 mA by estimate, and 11.3 mV if fed at one edge only.
The chip's TopMetal2 straps should therefore cross the block over its
height, with enough TopVia2 cuts at every crossing to stay within the kit's
DC limits at 100 mA. At release 3.0's currents of the 130 MHz grade the
block's own supply wires and vias lie at most at 0.152 of their DC current
limits, on Metal1 (own check ``make check-current-density`` with the
currents of the run build/signoff/full_130).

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
are both 1. ``scan_mode`` takes each reset straight from its port, past the
synchronizer, so the tester controls both resets. ``scan_en`` drives the
test enable pin (``SCE``) of every clock gate's latch, so every gate is open
in shift. In capture each gate follows its functional enable, so for ATPG
the gates' enables are observed in capture. In ``func`` both must be held
at 0. In ``func`` each ``scan_out`` follows the last register of its
chain.

The scan capture check (``make check-scan-capture``) shifts a pattern into
every chain of the final netlist, pulses both clocks with ``scan_en`` at 0
and ``scan_mode`` at 1, shifts out and compares every flip-flop with its
gate's enable. On release 3.0's netlist it closed 76 gates and left 63 open,
and it compared 9,955 bits with none wrong. With every gate's test enable
moved back onto ``scan_mode``, the same run finds 2,287 bits wrong.

On dies of releases 2.0 and 2.1 the gates' test enable is on
``scan_mode``. There every gate is open in capture as well, and logic
whose only load is a gate enable is not observed by scan.

The tester clocks the chains of both domains at 25 MHz, rising edges
aligned, with ``scan_en`` changing at least 10 ns before a ``clk`` or
``ring_clk`` edge and the scan inputs within their 10 ns budgets. Capture
is a pulse of both clocks with ``scan_en`` at 0 and ``scan_mode`` still 1.
The ``shift`` constraints leave ``scan_en`` free, so every path into a scan
flip-flop is timed at 25 MHz, the functional data input as well as the
scan input, with setup and hold at every corner. Capture at the functional
rate (an at-speed test) is not timed.

The chains are stitched in placement order after the first global
placement. Their lengths in release 3.0's final netlist are given in the
table below.

===================  ========  ==========
Chains               Clock     Registers
===================  ========  ==========
0 to 6               clk       1,319 each
7                    ring_clk  882
===================  ========  ==========

The clk chains hold 9,233 registers and the ring chain 882, which are all
10,115 registers of the block. The longest chain and the tester's shift
length are those of release 1.3. The scan shift simulation of the final
netlist (``make check-scan-shift``) shifts 11,192 bits through every chain.
It passed with none wrong on release 3.0's final netlist in the own
checks that ``make signoff`` runs.

Spare cells
===========

From release 1.2 the base layers hold 1,719 spare cells, so that a
functional change can be made in the metal layers alone. They are placed
in the placement stage from the settings of the layout scripts, and the
floorplan document derives their mix, grid and reach. Every spare is
named ``spare_<cluster>_<role><n>`` and listed with its cell, lower-left
corner, orientation and cluster in views/sync_refiner_spares.txt, which
``make views`` writes from the final layout and each sign-off run proves
equal to the one just built. Release 3.0's list is the same file as
release 2.0's, whose spares have the cell, place, orientation and cluster
of release 1.3's list, and all of them are idle, the 18 that release 1.3
used among them. Where they stand is given in the table below.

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
uses is cut from its tie net where the via or wire joins the input, and the
new net is routed to it; inputs that stay unused keep their tie. A spare
output is joined to the loads that the change gives it. A spare flip-flop
takes as clock a leaf of the clk tree near it. In release 1.2's layout, of
the 2,517 leaf nets that drive registers, 2,494 drove fewer than eight
loads, and the nearest such leaf lay 45 um from a cluster on average (255
um at most, from channel cluster ``cn2``). The leaves of the later trees,
release 3.0's among them, have not been counted. The spare flip-flop's
``RESET_B`` joins the reset net of a neighbouring functional register of
the same clock, so that it is reset with the block and follows
``scan_mode`` as they do. Its ``SCE`` and ``SCD`` stay tied, so such a
register lies outside the chains: in ``shift`` it captures its data input
and holds it, and the scan shift bit count stays 11,192. To test it, it
must be stitched into a chain in metal: ``SCD`` from the ``Q`` of a chain
register, that register's successor's ``SCD`` from the new ``Q``, ``SCE``
from a leaf of the scan-enable tree; the chain then grows by one bit. A
changed path must keep its slack. The floorplan document gives the delay
that a spare gate costs with its distance, and the spare reach of each path
class at 7.692 ns.

Hand-off views
==============

Every view is built by ``make views`` from the final layout into
build/views, and ``make signoff`` runs it. The abstract and the five
Liberty models of release 3.0 are also committed under views/ (commit
9ffdb03), with the spare-cell list, which is unchanged since release 2.0,
and each sign-off run of either grade proves them equal to those just
built. The figures of these notes come from the sign-off runs
build/signoff/full (115 MHz) and build/signoff/full_130 (130 MHz), both
with ``--record`` on the main build of the inputs of commit 0d074f3, from
the own checks of that build and from its views build. ``make signoff``
holds the rebuilt final DEF to the checksum of the judged layout, committed
at 9ffdb03 (flow/sync_refiner/release_3_0.sha256). The run record
"Release 3.0: block rules mended on new base layers" describes the
change. The views serve both grades. They are listed in the table below,
with their sizes in that build.

============================  ===========  ================================================
View                          Size         Content and how it is built
============================  ===========  ================================================
sync_refiner.gds              82.3 MB      the merged stream that sign-off judges, with the
                                           SRAM layouts
sync_refiner.lef              128 kB       abstract: class BLOCK, outline, 157 signal pins
                                           on their edges, ``VDD`` and ``VSS`` on TopMetal1,
                                           obstructions on Metal1 to TopMetal1 that leave
                                           every reserved Metal5 track open
sync_refiner_slow.lib         507 kB       timing model in ``func`` at 1.08 V and 125 C
sync_refiner_typical.lib      502 kB       timing model in ``func`` at 1.20 V and 25 C
sync_refiner_fast.lib         499 kB       timing model in ``func`` at 1.32 V and -40 C
sync_refiner_shift_slow.lib   521 kB       timing model in ``shift`` at 1.08 V and 125 C
sync_refiner_shift_fast.lib   513 kB       timing model in ``shift`` at 1.32 V and -40 C
sync_refiner_spares.txt       141 kB       the 1,719 spare cells, each with its cell,
                                           lower-left corner, orientation and cluster
sync_refiner.v                17.7 MB      final netlist, with scan
sync_refiner_supply.v         22.6 MB      final netlist with supply ports
sync_refiner_*.spef           67 MB each   parasitics at the slow, typical and fast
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
from 1.078 to 1.577 ns at the slow corner, 0.698 to 1.010 ns at typical and
0.481 to 0.693 ns at fast. The arcs assume an ideal edge at the pin, so the
chip adds the delay of its own clock driver. The arrival by sink group is
given for release 2.0's layout in the run record "Clock insertion delay of
the models against the clock check", section Arrival by sink group, and
was not measured on release 3.0's.

Each model's minimum period is the one that sign-off supports at its
corner, the grade's period less the worst setup slack of the checks that
the clock captures, with 5% derates and 0.26 ns of setup uncertainty. The
model writer's own figure is nominal and is replaced. The minimum periods
of release 3.0's models are given in the table below, and each equals the
flat figure of both grades, rounded up to the picosecond (views build,
period and comparison reports).

============  ================  ====================
Model         ``clk`` minimum   ``ring_clk`` minimum
============  ================  ====================
slow          7.111 ns          22.869 ns
typical       5.909 ns          21.861 ns
fast          5.426 ns          21.267 ns
shift slow    16.979 ns         15.075 ns
shift fast    12.888 ns         12.084 ns
============  ================  ====================

At the slow corner in ``func`` the ``clk`` figure is set by the read of
bank 4 into its read register. At the typical and fast corners it is set by
``res_tready`` into the result stream's fill count. The shift models'
``clk`` figure comes from the recovery of ``rst_n`` at a read register of
bank 5, through the reset bypass of ``shift`` and the reset net's buffers,
as the section Release 2.0 against release 1.3 derives for release 2.0.
Their ``ring_clk`` figure comes from ``scan_en`` at the test enable of the
ring node's clock gate for the configuration set of cell 0.

Against flat timing of the routed block at the same corner, setup, hold and
clock to output agree within 1% at every port at both periods, except 6, 6
and 20 of the 612 port checks in ``func`` at the slow, typical and fast
corners and 3 and 10 of the 314 in ``shift`` at slow and fast. Every one of
them lies on ``ring_in_data`` and is larger in the model, so it is
pessimistic for the chip: setup by up to 5.4 ps (``ring_in_data[2]`` at
fast) and hold by up to 6.7 ps (``ring_in_data[0]`` at slow). The largest
optimistic figure of all is 5.3 ps (0.40%), at the hold of ``rst_n``
against ``ring_clk`` in the shift model at slow.

``make check-abstract`` reads the abstract and shows that every one of the
928 reserved tracks is open across the block, that every pin lies on its
edge, and that nothing lies on TopMetal2. ``make compare-abstract`` holds
its outline, pins and open Metal5 tracks to release 1.3's. The resolved
constraints read in the timer alone, without the sign-off helper, and give
the sign-off runs' worst slacks within 1 ps. The spare-cell list is written against the spare plan, and its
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
For release 3.0's layout it reads as given in the table below, beside
release 2.0's.

===============================================  ====================  ====================
Rule                                             Release 2.0           Release 3.0
===============================================  ====================  ====================
padded cells with five or more signal pins       7,965 of 7,965        7,972 of 7,972
spare cells placed, none of a padded master      1,719 of 1,719        1,719 of 1,719
clock trunks                                     753                   753
clock trunk wire on Metal4 and Metal5            81,233 um and         78,968 um and
                                                 89,396 um             95,162 um
clock trunk wire below Metal4, not pin access    0 um                  0 um
Metal5 shapes on the 928 reserved tracks         0 of 49,900           0 of 51,609
===============================================  ====================  ====================

Release 2.0 against release 1.3
===============================

Release 2.0 is a new base-layer revision of the block with release 1.3's
function, cycle for cycle at the ports. It adds 60 latch-based clock gates,
139 in all, so 1,363 registers that release 1.3 clocked in every cycle, or
under a coarser gate, now load on their own gated clocks. The outline, the pin positions, the floorplan, the
power grid, the rule script and the spare-cell plan are those of release
1.3, and the layout is built anew from the gated netlist, base layers
included. This section keeps release 2.0's figures as they were measured
for its release. They were read from the runs build/signoff/p20b_115 and
build/signoff/p20b_130 on release 2.0's layout, which ran sign-off's
power, IR, slack, clock and electrical checks only, from the views build
of the same layout and from the path-class report of the 130 MHz run
(``make path-classes``), and the release runs of commit b51d35b rebuilt
the same layout byte for byte. Release 1.3's figures come from its
sign-off runs of both grades and from the views of its release commit
1feb00b. The run record "Release 2.0 of sync_refiner" describes the
layout.

Swapping the releases
---------------------

A chip can take release 2.0 in place of release 1.3 without a change to
its floorplan. The outline, the pins, the open Metal5 tracks, the supply
straps, the port budgets and the restrictions of these notes are the same.
The chip must take the following from release 2.0:

* the new abstract, whose pins carry new antenna figures, and run its own
  antenna check again
* the five new Liberty models, and time the chip again with them
* the new netlist, GDS and SPEF
* the power figures below for its grid and power budget
* the new spare-cell list for any later metal-only change

The mean ``clk`` arrival is 0.061 ns later at the slow corner and the
``ring_clk`` mean 0.096 ns earlier, so the chip's tree must be balanced
again to the new means.

Power
-----

The power of both releases on the workload run (``test=workload``, seed 8,
typical corner, the whole run as the window) is given in the table below
with sign-off's split. Clock, sequential, combinational and banks add up
to the total, and leakage is part of them. Sign-off takes the activity from
a run without cell delays, so glitch power is left out.

===================  ============  ============  ============  ============
Power (mW)           1.3, 115 MHz  2.0, 115 MHz  1.3, 130 MHz  2.0, 130 MHz
===================  ============  ============  ============  ============
total (power_mw)     51.174        42.607        57.760        48.080
clock                12.831        9.795         14.479        11.050
sequential           26.144        20.535        29.511        23.172
combinational        8.401         8.532         9.482         9.630
banks                3.798         3.746         4.287         4.228
leakage              0.017         0.017         0.017         0.017
===================  ============  ============  ============  ============

The total falls by 8.566 mW (16.7%) at 115 MHz and by 9.680 mW (16.8%) at
130 MHz, within the specification's 46.0 and 51.9 mW. The clock and
sequential groups carry the saving, and the combinational cells draw 1.6%
more.

The length of the workload run is given in the table below. It is the same
in both releases, because the function is.

=======  ==================  ==================  =====================
Grade    workload_ns, 1.3    workload_ns, 2.0    Energy, 1.3 / 2.0
=======  ==================  ==================  =====================
115 MHz  992,457.089 ns      992,457.089 ns      50,788 / 42,286 nJ
130 MHz  879,287.905 ns      879,287.905 ns      50,788 / 42,276 nJ
=======  ==================  ==================  =====================

Clock latency
-------------

The ``clk`` latency of both releases is given in the table below. The mean
is sign-off's mean arrival at the registers. The least and largest figures
are the rising insertion arcs of the release's Liberty models at zero
slew, which include the SRAM clock pins, and the spread is their
difference. For release 1.3 the spread agrees within 1 ps with the skew
that the clock check measured on release 1.2's layout, whose tree release
1.3 keeps (0.464, 0.309 and 0.216 ns). Release 2.0's own clock check, at
nominal extraction, gives 0.451, 0.274 and 0.177 ns.

=======  =======  ========  ========  ========  ========
Corner   Release  Least     Mean      Largest   Spread
=======  =======  ========  ========  ========  ========
slow     1.3      1.196 ns  1.694 ns  1.659 ns  0.463 ns
slow     2.0      1.295 ns  1.755 ns  1.737 ns  0.442 ns
typical  1.3      0.774 ns  1.091 ns  1.084 ns  0.309 ns
typical  2.0      0.856 ns  1.137 ns  1.128 ns  0.273 ns
fast     1.3      0.536 ns  0.747 ns  0.752 ns  0.216 ns
fast     2.0      0.603 ns  0.779 ns  0.790 ns  0.187 ns
=======  =======  ========  ========  ========  ========

The arcs are taken at zero slew at the pin, while sign-off's mean includes
the slew of the pin's driver, so the largest arc can lie below the mean.
The ``ring_clk`` means are 1.277, 0.821 and 0.558 ns in release 1.3 and
1.181, 0.751 and 0.502 ns in release 2.0. Sign-off's clock skew figure is 0.143 ns in release 1.3 and 0.138 ns
in release 2.0, and its port skew for ``clk`` at slow in ``func`` is 0.056
and 0.058 ns.

The leads of the SRAM clock pins over the mean of their own read
registers, without derates, are given in the table below. Release 1.3's
come from the clock check on release 1.2's layout with sign-off's
parasitics, and release 2.0's from the path-class report of the 130 MHz
run, at typical from the own clock check at nominal extraction.

=======  ====================  ====================
Corner   Release 1.3           Release 2.0
=======  ====================  ====================
slow     0.321 to 0.402 ns     0.237 to 0.376 ns
typical  0.199 to 0.258 ns     0.164 to 0.241 ns
fast     0.133 to 0.176 ns     0.108 to 0.164 ns
=======  ====================  ====================

Models
------

The minimum periods that the models of both releases carry are given in
the table below, for each corner and mode.

============  ============  ============  ============  ============
Model         ``clk`` 1.3   ``clk`` 2.0   ``ring_clk``  ``ring_clk``
                                          1.3           2.0
============  ============  ============  ============  ============
slow          7.324 ns      7.136 ns      23.063 ns     22.708 ns
typical       6.118 ns      5.928 ns      21.963 ns     21.731 ns
fast          5.555 ns      5.438 ns      21.335 ns     21.181 ns
shift slow    19.010 ns     18.345 ns     14.759 ns     15.416 ns
shift fast    13.738 ns     13.470 ns     11.973 ns     12.211 ns
============  ============  ============  ============  ============

The functional ``clk`` figures fall with the worst setup slack, which at
slow and 7.692 ns is +0.556 ns against release 1.3's +0.369 ns. The bank
read is still the worst path. The thinnest hold at fast is +0.059 ns
against +0.073 ns.

The shift model's ``clk`` figure at slow is set by no register path. It is
the recovery of ``rst_n`` at ``gen_lane[0].u_correlator_lane.upper_first``,
because in ``shift`` the reset synchronizer is bypassed and ``rst_n``
reaches every clk register through the bypass multiplexer and the reset
net's buffers. The path is derived in the table below (``make
period-path``).

==================================================================  ==========
Part of the path, slow corner, ``shift``                            Time
==================================================================  ==========
input budget of ``rst_n`` from the mean clk arrival                 10.000 ns
mean clk arrival                                                    1.843 ns
reset net, about 55 buffers and the bypass multiplexer              7.719 ns
setup uncertainty                                                   0.260 ns
recovery time                                                       0.218 ns
less the capturing register's own clock arrival                     -1.695 ns
minimum period                                                      18.345 ns
==================================================================  ==========

Repair builds the reset net's buffer chain for slew and length across the
block, so the figure moves with each layout: 17.111 ns at release 1.1,
19.006 ns at release 1.2, 19.010 ns at release 1.3 and 18.345 ns at
release 2.0. It lies far under the 40 ns shift period.

IR drop
-------

The static IR drop of both releases on the workload run at the typical
corner is given in the table below.

=======  ======  ====================  ====================
Grade    Rail    Release 1.3           Release 2.0
=======  ======  ====================  ====================
115 MHz  VDD     0.040% (0.475 mV)     0.051% (0.608 mV)
115 MHz  VSS     0.047% (0.563 mV)     0.045% (0.540 mV)
130 MHz  VDD     0.045% (0.537 mV)     0.057% (0.687 mV)
130 MHz  VSS     0.053% (0.636 mV)     0.051% (0.610 mV)
=======  ======  ====================  ====================

The largest drop lies at a clock tree buffer in both releases, at another
place in release 2.0, and the ``VDD`` figure rises while the power falls. Every figure stays below a fiftieth of the 3% limit.

Abstract
--------

The abstract of release 2.0 is compared with that of release 1.3 by
``make compare-abstract``, with the result given in the table below.

=============================  =========================================
Item                           Release 2.0 against release 1.3
=============================  =========================================
outline                        2,180.16 um x 1,557.36 um, the same
pin names                      159, the same
pin direction, use and shapes  0 of 159 pins differ
open Metal5 tracks             928, the same
partial Metal5 obstructions    0, the same
obstructions                   the same rectangles on every layer, Metal1
                               to TopMetal1
antenna figures                differ in 152 of 159 pins
=============================  =========================================

The antenna figures differ because the nets behind the pins are routed
anew. A chip router that reads release 1.3's abstract therefore sees the
wrong gate and metal areas at those pins.

Metal revision of release 1.3
=============================

Release 1.3 changed the tracking decision of release 1.2 in the metal
layers alone: a tracking cell returns to search only after two consecutive
tracking steps below THRESH, as the specification gives in its section on
the weak-step rule. Releases 2.0 and 3.0 carry the same rule in their base
layers. Release 1.3 kept the pins, ports, outline, power grid, TopMetal1
and every layer below Metal1 of release 1.2, and re-spun the eight masks
Via1 to Metal5 (``make eco-compare-gds`` at commit 1feb00b). It took 18
spare cells from the clusters ``r3c08`` and ``r3c09``, four
``sg13g2_sdfrbpq_1`` among them, each stitched into one of the clk chains
1, 2, 4 and 5. The run record "Metal-only change: two weak steps before
loss of lock" gives the change, its mapping and its sign-off.

Release 1.3's abstract, Liberty models and spare-cell list, with the use of
each spare, stand under eco/views in its release commit 1feb00b. Its
abstract is the same as release 1.2's. A chip that keeps release 1.3 takes
its views from that commit.

Second die: compact derivative
==============================

The chip family's second die takes the refiner as the compact derivative
``sync_refiner_compact``, first delivered with release 2.1 and built anew
for release 3.0: the block's function, ports, port budgets, rules and modes
at 115 MHz, in an outline of 79.8% of the block's die area. It is built
from the same netlist by the same flow with its own outline, pins and
spare lattice (floorplan document, section Compact derivative), and signed
off by signoff/sync_refiner_compact.toml at 8.695 ns only. Everything in
these notes holds for it except what this section gives. Its figures come
from the sign-off run build/signoff/compact (``signoff run ... --record``
on the main build of the inputs of commit 0d074f3, ``SIGNOFF PASS`` with
30 passed), the own checks of the same layout and the views in
views/compact, committed at 295f37c. The main figures of release 3.0 are
given in the table below beside the block's.

=======================  ====================================  ====================================
Item                     Block                                 Compact derivative
=======================  ====================================  ====================================
die                      2,180.16 x 1,557.36 um, 3.3953 mm2    1,947.36 x 1,391.04 um, 2.7089 mm2
core                     2,159.04 x 1,542.24 um                1,926.24 x 1,375.92 um
core offset              10.56 um east, 7.56 um north          the same
speed grades             115 MHz and 130 MHz                   115 MHz
cells in the final       59,425, 1,719 spares                  58,460, 1,277 spares
layout, filler aside
reserved Metal5 tracks   928, all open                         829, all open
supply pins              28 ``VDD``, 29 ``VSS`` on TopMetal1   25 ``VDD``, 26 ``VSS`` on TopMetal1
=======================  ====================================  ====================================

Pins
----

The pins keep their edges, layers and order along each edge, at new
positions. The spans that they take are given in the table below, in die
coordinates, beside the block's.

=======  ==================================  ===================================  ===================================
Edge     Pins                                Block                                Compact derivative
=======  ==================================  ===================================  ===================================
west     62: ``fft_*``, ``rst_n``, scan      y = 889.56 to 1,343.16 um            y = 806.40 to 1,176.84 um
         inputs
east     74: ``res_*``, ``scan_out``         y = 763.56 to 1,048.32 um            y = 682.50 to 925.26 um
north    ``clk``                             x = 1,023.36 um                      x = 945.60 um
north    ``ring_clk`` and 19 ring pins       x = 1,138.56 to 1,156.80 um          x = 983.52 to 1,001.76 um
=======  ==================================  ===================================  ===================================

Clock latency
-------------

The mean latency from each clock pin to the derivative's registers, from
sign-off's clock check with its parasitics of each corner, is given in the
table below. It is the same in both modes.

==========  =======  ============  ============
Clock       Corner   Block         Derivative
==========  =======  ============  ============
clk         slow     1.533 ns      1.638 ns
clk         typical  0.992 ns      1.054 ns
clk         fast     0.677 ns      0.717 ns
ring_clk    slow     1.164 ns      0.984 ns
ring_clk    typical  0.737 ns      0.626 ns
ring_clk    fast     0.490 ns      0.416 ns
==========  =======  ============  ============

The own clock check with nominal extraction gives 1.139 to 1.598 ns with
0.459 ns of skew at slow, 0.747 to 1.040 ns with 0.293 ns at typical and
0.516 to 0.704 ns with 0.188 ns at fast, over 9,242 sinks, the nine SRAM
clock pins among them. Their leads over their read registers are 0.238 to
0.400 ns at slow and 0.104 to 0.173 ns at fast. Sign-off's register skew
is 0.154 ns and its port skew 0.079 ns. The FFT and sync-controller
neighbours are balanced to the ``clk`` mean as for the block, and the ring
neighbours to the ``ring_clk`` mean. At zero slew the models' rising clk
arcs run from 1.169 to 1.630 ns at the slow corner, 0.768 to 1.057 ns at
typical and 0.541 to 0.740 ns at fast.

Models
------

The derivative's abstract, five Liberty models (``func`` slow, typical and
fast, ``shift`` slow and fast) and spare-cell list are committed in
views/compact and proved equal to those rebuilt in every sign-off run of
its configuration. The netlists, SPEF and SDC are built with them into
build/compact/views. The models' minimum clk period is 7.158 ns at slow in
``func`` and 17.398 ns in ``shift``, the largest figure of flat timing
with the committed constraints, rounded up to the picosecond. In
``shift`` it is set by the recovery of ``rst_n`` at a register of the
ramp generator. Against flat timing, 1, 4 and 8 of the 306 port checks in
``func`` at slow, typical and fast and 1 and 8 of the 314 in ``shift``
differ by more than 1%. All but one lie on ``ring_in_data`` and are
pessimistic, by up to 6.4 ps. The setup of ``scan_in[7]`` at typical is
optimistic by 0.1 ps (3.85%). The chip must take the derivative's own
views: its pins, outline and open tracks differ from the block's.

Power
-----

On the workload run at the typical corner, at 8.695 ns and with release
2.0's workload_ns of 992,457.089 ns, the derivative draws the power in the
table below beside the block at 115 MHz, against its ceiling of 42.61 mW,
release 2.0's power. The drop assumes a feed at every TopMetal1 pin shape,
as for the block.

============  ==========  ====================  ====================
Layout        Power       Drop on ``VDD``       Drop on ``VSS``
============  ==========  ====================  ====================
block         42.39 mW    0.038% (0.454 mV)     0.038% (0.450 mV)
derivative    40.42 mW    0.051% (0.614 mV)     0.043% (0.518 mV)
============  ==========  ====================  ====================

Of the 1.97 mW between the two, 1.85 mW lies in sign-off's clock group.
The supply wires and vias lie at most at 0.128 of their DC current
limits, on Metal1.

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
* A metal-only change on the base layers of release 3.0. The procedure
  of the section Spare cells was carried out on earlier base layers only,
  for release 1.3 (section Metal revision of release 1.3) and for release
  2.2 on both dies, which was signed off and not released.

Release 3.0
===========

Release 3.0 has new base layers on both dies, for ``sync_refiner`` at
115 MHz and 130 MHz and for the compact derivative
``sync_refiner_compact``. The figures of its layouts stand in the sections
above, and the sign-off runs that gave them are listed in the table below
(summary lines in runs/excerpts/signoff_3_0_record.txt). Each ran with
``--record`` on the main build, whose final DEFs are those of commits
9ffdb03 (block) and 295f37c (compact derivative). The release run of
commit 1aa91f4 in a clean clone ended ``SIGNOFF PASS`` for all three
configurations with ``--release``.

================  =================================  ======================  ========  ==========================
Die and grade     Configuration                      Run                     Inputs    Verdict
================  =================================  ======================  ========  ==========================
block, 115 MHz    signoff/sync_refiner.toml          build/signoff/full      0d074f3   ``SIGNOFF PASS``, 31
                                                                                       passed, the ten planted
                                                                                       faults caught
block, 130 MHz    signoff/sync_refiner_130.toml      build/signoff/full_130  0d074f3   ``SIGNOFF PASS``, 30
                                                                                       passed
compact, 115 MHz  signoff/sync_refiner_compact.toml  build/signoff/compact   0d074f3   ``SIGNOFF PASS``, 30
                                                                                       passed
================  =================================  ======================  ========  ==========================

Its RTL holds the overrun fix and the following rules of the
specification:

* the valid flags that are cleared and the rewrites that stop when a bank
  becomes the write bank and at a block's first beat (sections 3.2 Bursts
  and the bank ring and 3.3 Blocks and elements)
* the identity changes that keep a block from becoming valid (section 3.5
  Valid flags and identity changes)
* the burst switches between the work decision and the first read that
  drop the prepared step (sections 5.4 Scheduling and 5.5 Overrun)
* the clock gates in scan capture (section 2.3 Modes, and section 7 Scan
  of these notes)

The overrun fix removes a stop of releases 2.0 and 2.1. They stop until
reset when a new burst, started while the next step is held, lands on the
cycle of the finishing step's last take or of its decision. That step then
gives no record and no further step starts.

Release 3.0 reports only a step that has begun to read. Releases 1.2 to
2.1 give an overrun record also for a prepared step with no step running
or finishing, and release 3.0 gives none and prepares the step again
(interface specification, section 6.2 Overrun records).

A die of release 3.0 needs no watchdog. A chip that keeps a die of release
2.0 or 2.1 must watch ``res_tvalid`` to restart the block after the stop.
The watchdog is armed while the last record of some cell shows it
searching above level 0 (overrun 0, lock 1 and tracking 0, or an overrun
record of a searching cell at level 1 or above), and only cycles with
``res_tready`` high are counted. A reset of the clk domain disarms every
cell until its next record, and a commit of cell c leaves cell c out for
55,488 cycles, eight times PASSES x 1,152 + 24, while a set can still wait
behind running and prepared steps. The block has stopped when T cycles
of ``clk`` pass without a record while armed:

    T = PASSES x 1,152 + 64 = 6,976 cycles (60.7 us at 115 MHz)

T follows from the longest restart of the specification (section 5.7
Overrun timing): a step that was prepared from idle and not yet answered,
dropped by a burst, starts again at the latest at F + 45, and release 2.0
reported the dropped step at F + 5. The watchdog of release 2.1's notes,
PASSES x 1,152 + 24 cycles, would reset a healthy die after a burst during
a search. T was run on every bench run of release 2.0's RTL at both
periods without firing, on the healthy late-start cases up to a gap of
6,976 cycles, and it fires on the probe's stop (``make watchdog-check``,
``watchdog-check-hang`` and ``watchdog-check-late`` at commit 6222094,
``runs/watchdog.rst``). ``rst_n`` alone restarts the block, and the ring
side then sends every committed cell set again.

Taking release 3.0
------------------

A chip can take release 3.0 in place of release 2.0 or 2.1 without a
change to its floorplan. On both dies the outline, the pins, the open
Metal5 tracks, the supply straps, the port budgets and the restrictions of
these notes are the same, and so is the spare-cell list. The chip must
take the following from release 3.0:

* the new abstract of each die, whose pins carry new antenna figures, and
  run its own antenna check again
* the five new Liberty models of each die, and time the chip again with
  them
* the new netlists, GDS and SPEF
* the power figures of the section Supply, and for the compact derivative
  those of its section Power, for its grid and power budget
* new scan patterns, because the clock gates now follow their enables in
  capture, where those of releases 2.0 and 2.1 were all open

The mean ``clk`` arrival of the block at the slow corner is 1.533 ns
against release 2.0's 1.755 ns, and its ``ring_clk`` mean 1.164 ns against
1.181 ns. Those of the compact derivative are 1.638 ns against release
2.1's 1.626 ns and 0.984 ns against 1.059 ns. The chip's tree must be
balanced again to the new means.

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
