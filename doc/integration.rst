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

The block's main figures are given in the table below. The outline is
frozen with the RTL of commit 5acb712 and follows from its synthesis, as
the floorplan document derives.

=====================  ====================================================
Item                   Value
=====================  ====================================================
level                  ``sync_refiner``, flat, one instance on the chip
macros                 nine RM_IHPSG13_1P_512x32_c2_bm_bist
die                    2,180.16 um x 1,557.36 um, 3.3953 mm2
core                   2,159.04 um x 1,542.24 um, 3.3298 mm2, 1.4 to 1
core offset            10.56 um east and 7.56 um north of the die origin
cells                  49,042 after synthesis, 10,110 of them registers
orientation            R0 only
layers of the block    Metal1 to Metal5 and TopMetal1
supplies               ``VDD`` and ``VSS``, TopMetal1 straps
clocks                 ``clk`` 115 MHz, ``ring_clk`` 20 MHz, asynchronous
modes                  ``func`` and ``shift``
=====================  ====================================================

The floorplan, the clock trees and the power grid are specified in the
floorplan document.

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
north    ``clk``                                         \-        8.695 ns period             40 ns period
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
that mean arrival. The block's own insertion delay is at most 2.7 ns.
Sign-off's clock check measured 1.726 ns of insertion delay and 0.146 ns of
skew for ``clk`` at the slow corner on the area round's layout (run record
"First full sign-off run of sync_refiner", section Netlist of the area
round). The Liberty models, once built, carry the figure of the delivered
layout. The ``ring_clk`` tree has 1.13 to 1.15 ns of latency by the clock
tree stage's own estimate, and sign-off has not reported it separately.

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
held low for at least 250 ns, which is 29 clk periods and 5 ring_clk periods
at the functional rates. Release needs no timing relation to either clock,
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
um wide at a pitch of 75.6 um per net over the whole block, 29 of each
net. The chip connects to them from its own horizontal TopMetal2 straps,
with TopVia2 at the crossings. There is no other supply connection.

The block's static IR drop is at most 3% per rail, 36 mV at the typical
1.2 V, counted from its TopMetal1 straps. Sign-off measured 0.056% on the
area round's layout, at 50.59 mW, with the supplies fed over every
TopMetal1 pin shape (run record "First full sign-off run of sync_refiner",
section Netlist of the area round). That figure assumes the chip feeds
every strap. The chip's own drop down to the straps adds to it, so the
chip's IR budget must hold both. The grid is checked for 100 mA. Fed only
at the north and south edges of the block, the straps themselves would drop
about 2.8 mV at 100 mA by estimate, and 11.3 mV if fed at one edge only. The
chip's TopMetal2 straps should therefore cross the block over its height,
with enough TopVia2 cuts at every crossing to stay within the kit's DC
limits at 100 mA.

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
those of the chip.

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

The chains are stitched in placement order after the first global
placement. Their lengths in the frozen layout are given in the table below.

===================  ========  ==========
Chains               Clock     Registers
===================  ========  ==========
0, 1, 2, 4 and 5     clk       1,318 each
3 and 6              clk       1,319 each
7                    ring_clk  882
===================  ========  ==========

The clk chains hold 9,228 registers and the ring chain 882, which are all
10,110 registers of the block. The scan shift simulation runs through every
chain.

Hand-off views
==============

The views in the table below are delivered from the routed block. The
Makefile builds the GDS and the netlist of the frozen layout today, and the
SDC files are the block's own constraints. The LEF abstract, the Liberty
models and the SPEF have no make target yet.

=================  ===========================================================
View               Content
=================  ===========================================================
GDS                routed block, with the SRAM layouts merged
LEF                abstract with outline, pins, TopMetal1 supply pins, and
                   obstructions on Metal1 to TopMetal1 apart from the
                   reserved Metal5 tracks
Liberty            timing models at the slow corner (1.08 V, 125 C) and the
                   fast corner (1.32 V)
netlist            Verilog of the routed block, with scan
SPEF               extracted parasitics, one file per corner
SDC                one file per mode, ``func`` and ``shift``
rule report        the rule script and its compliance report
=================  ===========================================================

The kit has no SRAM model at -40 C, so the fast corner takes the cells at
1.32 V and -40 C with the SRAM at 1.32 V and -55 C.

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
