===================================================
Biratnagar-SYNC sync refiner floorplan and clocking
===================================================

.. sectnum::

Outline
=======

The block ``sync_refiner`` is implemented flat on IHP SG13G2. Its nine
RM_IHPSG13_1P_512x32_c2_bm_bist banks lie in two strips along the north
and south core edges and at the west end of the band between them. All
standard cells lie in that band, ordered west to east by the data flow.
Signals route on Metal1 to Metal5 and TopMetal1, and TopMetal2 carries
nothing of the block.

The core is a rectangle of 1.4 to 1 at 52% starting utilization, with
cells and macros counted over the core area. The cell area used below is
the plan's estimate of 0.65 mm2 after scan. The first synthesis replaces
it, and the outline that follows is frozen with the RTL.

The outline is derived in the table below.

=====================  =========================================  ==============
Quantity               Arithmetic                                 Value
=====================  =========================================  ==============
one bank               416.64 um x 191.34 um                      0.0797 mm2
macro area             9 x 79,719.9 um2                           0.7175 mm2
cell area (estimate)   plan's figure after scan                   0.65 mm2
core area              (0.65 + 0.7175) / 0.52                     2.630 mm2
core height            sqrt(2.630 mm2 / 1.4)                      1,370.5 um
core width             1.4 x 1,370.5 um                           1,918.8 um
band height            1,370.5 - 2 x 191.34 um                    987.9 um
cell density in core   0.65 / (2.630 - 0.7175)                    34%
=====================  =========================================  ==============

The core height is rounded to whole rows of 3.78 um and the width to whole
sites of 0.48 um, which moves the ratio by less than 0.5%.

Strip width
-----------

Each strip holds four banks with three channels of at least 60 um between
them, so the core must be at least 4 x 416.64 + 3 x 60 = 1,846.6 um wide. At
1.4 to 1 that width needs a core of 1,846.6^2 / 1.4 = 2.436 mm2, and at 52%
the cells and macros must then take 1.266 mm2. The cells after scan must
therefore take at least 1.266 - 0.7175 = 0.549 mm2. With the estimate of
0.65 mm2 the channels are (1,918.8 - 1,666.6) / 3 = 84.1 um wide.

The bound for other channel widths is given in the table below.

=============  ============  ===========  =========================
Channel width  Strip width   Core area    Least cell area after scan
=============  ============  ===========  =========================
60 um          1,846.6 um    2.436 mm2    0.549 mm2
50 um          1,816.6 um    2.357 mm2    0.508 mm2
40 um          1,786.6 um    2.280 mm2    0.468 mm2
=============  ============  ===========  =========================

If the first synthesis gives less than 0.549 mm2, the macro arrangement is
redesigned. The ratio and the utilization are never changed to make room.

Macros
======

The banks are placed flush with the core edges so that the band stays one
rectangle. A bank's pins lie along one long edge, and each bank is turned so
that this edge faces the band. The placement is given in the table below,
with core coordinates that follow from the estimated outline.

======  ======  ===========  ===========  ================================
Bank    Strip   Orientation  Pins face    Lower-left corner (estimate)
======  ======  ===========  ===========  ================================
0 to 3  north   R0           south        x = 0, 500.7, 1,001.4, 1,502.1 um, y = 1,179.2 um
4 to 7  south   MX           north        x = 0, 500.7, 1,001.4, 1,502.1 um, y = 0
8       west    R0           south        x = 0, y = 589.6 um
======  ======  ===========  ===========  ================================

Bank 8 is centred in the band's height, which leaves 398.3 um of the west
edge above it for the west pins. Each bank's 32-bit read register lies at
that bank's pin edge. Every write is a whole word, so ``A_BM`` is tied high,
the BIST inputs are tied off and ``A_DLY`` is tied to 1, as the memory's
datasheet asks.

Logic band
==========

The units lie in the band in the order of the data flow, from the FFT
stream on the west edge to the result stream on the east edge. The regions
are listed in the table below.

=================  ==============================================================
Region             Contents
=================  ==============================================================
west               capture writer, east and south of bank 8
centre             read sequencer, nine-way read mux, Gold generators, ramp generator
west to east       correlator lanes 0 to LANES-1, each a vertical slice of the band
east               decision unit and result FIFO
north centre       ring node and configuration crossing, beside the channel between banks 1 and 2
=================  ==============================================================

The read mux sits at the band's centre, so the farthest read register (bank
0 or bank 3, at the far end of its pin edge) is about 956 + 494 = 1,450 um
away along the routes. The broadcast register at each lane input is at most
half the core width, 960 um, from the mux.

Pins
====

Each port group lies on one edge, next to the unit that it serves. The pin
counts and the edge length available to each group are given in the table
below.

=======  =============================================================  ====  ==========================================
Edge     Ports                                                          Pins  Span (estimate)
=======  =============================================================  ====  ==========================================
west     ``fft_*``, ``rst_n``, ``scan_in``, ``scan_en``, ``scan_mode``  62    398.3 um of band above bank 8
east     ``res_*``, ``scan_out``                                        74    987.9 um of band
north    ``ring_*``, ``clk``                                            21    channel between banks 1 and 2, 84.1 um
=======  =============================================================  ====  ==========================================

At the least channel width of 60 um the north channel still has 125 Metal4
tracks at 0.48 um for 21 pins. The west span gives 6.4 um per pin and the
east span 13.3 um.

Clocks
======

Main clock tree
---------------

The ``clk`` pin lies at the middle of the north edge, in the channel between
banks 1 and 2. The trunk runs south down the channel on Metal4, to the band's
centre line 685 um below the pin. A spine runs east and west from there on
Metal5, and branches run north and south on Metal4 to the clock gates, the
flip-flops and the SRAM clock pins at the band's edges. Every net that drives
clock buffers or gates stays on Metal4 and Metal5 apart from pin access.

The insertion delay must be at most 2.7 ns, and the skew across flip-flops
and the nine SRAM clock pins at most 0.6 ns, at every corner. The stage
budget at the slow corner is given in the table below. It is an estimate
from the kit's Liberty delays of sg13g2_buf_16 and sg13g2_slgcp_1, and the
clock tree run gives the real figures.

===========================================================  ==============
Stage                                                        Delay (est.)
===========================================================  ==============
root buffer at the pin                                       0.30 ns
trunk repeater, 685 um down the channel                      0.35 ns
spine, two repeater levels, up to 960 um east or west        0.70 ns
branch buffer, up to 494 um north or south                   0.35 ns
clock gate                                                   0.35 ns
leaf buffer after the gate                                   0.30 ns
total, against 2.7 ns                                        2.35 ns
===========================================================  ==============

The SRAM clock pins are not gated, so their path has one stage fewer. The
tree balances them with a buffer stage, not with wire, so that both paths
scale alike from the slow to the fast corner. The clock pins lie on the
band's edges, at the core coordinates given in the table below.

========  ====================================  ============
Banks     Clock pin x                           Clock pin y
========  ====================================  ============
0 to 3    202.6, 703.3, 1,204.0, 1,704.7 um     1,179.2 um
4 to 7    202.6, 703.3, 1,204.0, 1,704.7 um     191.3 um
8         202.6 um                              589.6 um
========  ====================================  ============

The clock pins of banks 1 and 2 lie about 250 um either side of the trunk.
Those of banks 4 and 7 are the farthest, about 1,930 um from the ``clk`` pin
along the routes, and bank 8's is 1,538 um away.

Ring clock tree
---------------

``ring_clk`` enters beside ``clk`` in the same channel and has its own small
tree in the north centre, over the ring node, the ring side of the
configuration crossing and scan chain 7. It drives no SRAM. Its nets follow
the same layer rule as the main tree's.

Read path and SRAM timing
=========================

Read path
---------

A read passes four registers. The address is registered in cycle 0, the
SRAM is read in cycle 1 into the bank's own read register, the nine-way mux
and the exponent shift are registered in cycle 2, and the broadcast register
at each lane input is loaded in cycle 3. Cycle 1 is the
tight one, because the SRAM's clock-to-output time at the slow corner is
about 6.6 ns of the 8.695 ns period.

The setup budget of cycle 1 at the slow corner is given in the table below.
The wire and the uncommon clock path are estimates.

=========================================================  ==========
Item                                                       Time
=========================================================  ==========
clock period                                               8.695 ns
setup uncertainty                                          -0.26 ns
SRAM clock to output, 6.6 ns x 1.05 derate                 -6.93 ns
wire from the output pin to the read register (est.)       -0.10 ns
read register setup at the slow corner                     -0.20 ns
derate on 0.3 ns of uncommon clock path (est.)             -0.03 ns
slack                                                      +1.18 ns
=========================================================  ==========

The slack stays above 0.5 ns even if the full 0.6 ns skew fell between a
bank's clock pin and its read register. The read register must therefore
stay at the pin edge, on the same clock branch as its bank.

Cycle 2 carries up to 1,450 um of wire, the mux and the shift. By estimate
it takes 0.35 ns of clock to output, 0.75 ns of buffered wire, 1.0 ns of mux,
0.8 ns of shift, 0.2 ns of setup and the 0.26 ns uncertainty, which is
3.4 ns of the 8.695 ns period.

Hold on SRAM inputs
-------------------

The SRAM's input hold time is about 0.85 ns at the slow corner and 0.34 ns
at the fast corner, well above that of the cells. The hold budget is given
in the table below, for a launching register whose clock arrives together
with the bank's. Clock-to-output figures are those of sg13g2_dfrbpq_1 at a
light load, with the 0.95 early derate.

================================================  ===========  ===========
Item                                              Slow         Fast
================================================  ===========  ===========
SRAM hold time                                    0.85 ns      0.34 ns
hold uncertainty                                  0.05 ns      0.05 ns
launching register clock to output                -0.23 ns     -0.10 ns
delay to be added                                 0.67 ns      0.29 ns
one sg13g2_dlygate4sd3_1, early derated           0.51 ns      0.23 ns
================================================  ===========  ===========

The slow corner sets the amount, which is unusual. Each bank input needs
two delay cells at the slow corner, which also cover 0.35 ns of clock
arriving later at the bank than at the launching register. The setup paths
into the banks have 8.695 - 0.26 - 0.35 - 1.2 - 1.5 - 0.97 = 4.4 ns of
slack at the slow corner by estimate, with 0.35 ns of clock to output, two
delay cells late derated, 1.5 ns of route and fan-out, and the SRAM's largest
input setup time. The delay cells therefore cost nothing there.

Where a net fans out to several banks, as the read address and the write
data do, its hold delay is placed once ahead of the fan-out. The bank inputs
number 9 x 44 = 396, so the delay cells stay below 800 even without
sharing.

Power grid
==========

Straps
------

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 straps over the
whole block, macros included. Metal1 and Metal5 both run horizontally, and
a row of 3.78 um is exactly nine Metal5 tracks of 0.42 um. Nine tracks are
two reserved periods and one track, so one rail in four falls on a reserved
Metal5 track, and Metal5 alone cannot reach every rail. Vertical Metal4
straps in the band therefore cross every rail, and Metal5 straps join
TopMetal1 to Metal4 and to the banks' own Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``).

The grid's straps are given in the table below. The pitch is from one strap
to the next of the same net.

=========  ==========  =======  =========  =======================================
Layer      Direction   Width    Pitch      Role
=========  ==========  =======  =========  =======================================
Metal1     horizontal  0.44 um  3.78 um    cell rails
Metal4     vertical    1.8 um   40.32 um   cross every rail, in the band only
Metal5     horizontal  1.0 um   20.16 um   in the gaps between reserved tracks
TopMetal1  vertical    5.0 um   75.6 um    block supply pins
=========  ==========  =======  =========  =======================================

The Metal5 strap width follows from the reserved tracks. Reserved tracks lie
1.68 um apart, a chip wire on one is at least 0.20 um wide, and a wire of
0.39 um or more needs 0.24 um of space along a parallel run. That leaves
1.68 - 0.20 - 2 x 0.24 = 1.0 um, so each strap is centred in its gap and is
never wider than 1.0 um. The Metal5 pitch is 12 reserved periods, with
``VDD`` and ``VSS`` six periods apart.

A bank's ``VDD!`` stripes cover only the 38.8 um next to its pin edge. A
Metal5 pitch of 20.16 um puts one or two ``VDD`` straps over that region in
every bank, whatever its position. Over the banks, Metal5 reaches their
Metal4 pins directly, because the banks block only Metal1 to Metal4.

Current and IR drop
-------------------

The static IR drop must be at most 3% per rail, which is 36 mV at the
typical 1.2 V. The block current is an estimate, made before any
synthesis, and is built up in the table below at the typical corner.

=================================================================  ============
Part                                                               Power (est.)
=================================================================  ============
about 7,000 flip-flops, 0.036 pJ each per clock at the clock pin   29 mW
clock tree wire and buffers, about 50 pF switched each cycle       8 mW
about 24,000 other cells, 8 fF each, activity 0.5 with glitches    16 mW
SRAM, one read each cycle at 36 pJ, one write in two at 42 pJ      7 mW
leakage                                                            below 0.1 mW
total                                                              60 mW
=================================================================  ============

The estimate gives 60 mW / 1.2 V = 50 mA, and the grid is checked for
100 mA, twice that. Over the 1.91 mm2 of core outside the macros this is
0.052 A/mm2 on average, and 0.105 A/mm2 is taken in the lanes. TopMetal1
spans the whole core and takes the core's average of 0.038 A/mm2. A strap
fed at both ends at pitch P, carrying current i per um of its length, drops
i r P^2 / 8, where r is its resistance per um. The drop of each layer is
given in the table below, from the kit's sheet resistances.

===========  ===================================================  ==========
Layer        Arithmetic                                           Drop
===========  ===================================================  ==========
Metal1       0.397 uA/um, 0.307 ohm/um, P = 40.32 um              0.03 mV
Metal4       4.23 uA/um, 0.057 ohm/um, P = 20.16 um               0.01 mV
Metal5       2.12 uA/um, 0.103 ohm/um, P = 75.6 um                0.16 mV
TopMetal1    2.87 uA/um, 0.0042 ohm/um, P = 1,370.5 um            2.8 mV
TopMetal1    as above, fed at one core edge only                  11.3 mV
===========  ===================================================  ==========

IR drop therefore does not set the pitches. With 6 mV for the rails, the
Metal4 pitch could reach 630 um, and with 12 mV for Metal5 the TopMetal1
pitch could reach 660 um. The Metal5 pitch is set by the banks' ``VDD!``
regions instead, and the Metal4 pitch is twice it. Both leave most tracks to
the clock trunks and signals, as the manufacturability rules section shows.
The sign-off IR check, on the workload's activity, gives the real figure.

Current density
---------------

Every wire and via must stay within the kit's DC current limits. At 100 mA
each of the 25 ``VDD`` TopMetal1 straps carries about 4 mA against 75 mA
for 5 um at 15 mA/um. A Metal1 rail takes 8 uA at its strap against
0.44 mA. A bank draws 3.5 mA when read every cycle. Even if all of it
entered through one Metal5 strap, that strap is fed from five or six
TopMetal1 crossings along the bank's 416.6 um, so no segment carries more
than about 0.7 mA against 2 mA for 1.0 um. The project's own check reads
the per-segment currents of the sign-off IR run.

Manufacturability rules
=======================

Rules
-----

The product's three manufacturability rules are applied by the rule script
to the installed kit at build time, and they only tighten it. They are
listed in the table below.

====  ==================================================================
Rule  Requirement
====  ==================================================================
1     Nets that drive clock buffers or gates route on Metal4 and Metal5
      only, apart from pin access.
2     Every non-sequential cell with five or more signal pins gets one
      site (0.48 um) of padding on each side.
3     One Metal5 track in four over the block is reserved for the chip,
      and no shape of the block lies on it, straps, vias and fill
      included. TopMetal2 belongs to the chip.
====  ==================================================================

Rule 3 counts the reserved tracks from the block's south edge, starting with
the track on the edge itself, every 1.68 um. The Metal5 tracks left are
given per 20.16 um of height in the table below.

============================================  ======
Metal5 tracks in 20.16 um                     Tracks
============================================  ======
all tracks at 0.42 um                         48
reserved for the chip                         12
taken by one ``VDD`` and one ``VSS`` strap    6
left for clock trunks and signals             30
============================================  ======

Of the Metal4 tracks in 40.32 um, two straps of 1.8 um with their spacing
take 10 of 84, which leaves 74 for the clock branches and signals. Rule 2
raises the density around the multipliers of the lanes, which the band's
estimated cell density of 34% leaves room for. The kit's Metal5 density rule
(at least 35% in each 200 um window) must be met from the 1.0 um left in
each 1.68 um, so any fill that the layout adds keeps to the gaps as well.

Compliance report
-----------------

The rule script's compliance report gives the figures in the table below.
No layout has been run, so none is known yet.

===========================================================  =================
Figure                                                       Required
===========================================================  =================
padded-cell coverage of the qualifying cells                 100%
clock-trunk wire below Metal4, apart from pin access         0 um
clock-trunk wire length on Metal4 and on Metal5              reported
shapes on reserved Metal5 tracks                             0
shapes on TopMetal2                                          0
===========================================================  =================

Checks
======

The floorplan check holds the placed design and the flow's settings to this
document: utilization, outline ratio, macro orientations and positions, pin
edges, keep-outs, routing layers and scan chains. It runs on every landing.
The insertion delay, the skew, the rule report and the current density are
checked by the project's own scripts after the clock tree and routing, and
the IR drop by sign-off.
