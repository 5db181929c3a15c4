======================================================
Compact derivative of sync_refiner, release 2.1
======================================================

.. sectnum::

Change
======

The chip family's second die takes the refiner with release 2.0's
function, pins in the same order, rules and 115 MHz clock, in an outline of
at most 80% of release 2.0's die (2,716,235 um2). The derivative is the
configuration ``sync_refiner_compact`` of the level: the same RTL and
synthesized netlist (47,036 cells, 10,114 registers), its own layout in
build/compact, closed at 8.695 ns, and its own views in views/compact. It is
built by the released flow with ``CONFIG=sync_refiner_compact``, which reads
the block folder flow/sync_refiner_compact over the block's settings. Its
outline, 1,947.36 by 1,391.04 um with a start of 64.82%, is derived in the
floorplan document, section Compact derivative. Release 2.0's layout is
rebuilt by the same flow byte for byte (final DEF sha256 8a93afb0...,
``make check-release-layout``), before and after every change of the shared
scripts below.

The shared scripts gained settings that keep release 2.0's values: the
block folder (``FLOW_BLOCK_DIR``), the spare lattice
(``spare_grid_lattice``), the scan enable's leaf buffer and the pins file
of the floorplan. The floorplan check takes each configuration's targets.

Trial
=====

The trial placed the derivative's outline with release 2.0's cell settings
(square spare grid of 10 by 5, sg13g2_buf_4 scan-enable leaves) and routed
it globally with the route stage's layer adjustments (``make
trial-route-compact``, at commit 5c61464's scripts). The placer's target of
0.75 first stopped the placement stage at 86.0% density around the spare
group ``bank6g8``, above its limit of 85%, so the trial and every later run
use 0.70, above the average that the rows must reach. The figures are given
in the table below.

=====================================  ==================================
Figure                                 Trial
=====================================  ==================================
rows                                   1,821,099 um2
cells at placement                     1,070,106 um2, 58.76% of the rows
with the padding of rule 2             1,098,988 um2, 60.35%
placed WNS at slow, 8.695 ns           +0.923 ns
WNS at global route, slow              +1.211 ns
first routes                           6,203 tracks over on 3,651 gcell edges
after 4 rounds                         0 on every layer
usage, Metal2 to TopMetal1             47.5%, 54.2%, 25.9%, 15.0%, 15.5%
tightest area                          101% of what detailed routing can
                                       fill, at x = 806 um, y = 418 um
windows of 40 um above 90%             0 of 1,100
=====================================  ==================================

The densest windows with padding were 89.3% in the result stream at the
east edge, 87.1% in the capture writer beside bank 8, and 83.5% to 84.6%
for the lanes' multipliers in the south band and the channel between banks
4 and 5. The placed picture and the congestion map are
runs/compact/trial_placed.png and runs/compact/trial_congestion.png; the map
comes from the open tool's own global route of the same placement with the
same adjustments. The congestion is spread over the band with no hot spot
at the channels' mouths, so the first arrangement, release 2.0's, was kept
and no other arrangement or larger outline was tried.

Recovery
========

The cells that do not depend on the period were recovered, each judged at
placement or after the tree against the trial. The cell area by kind of
each step is given in the table below (``make area-by-kind``, um2).

=====================  ===========  ===========  ===========  ===========
Kind                   Release 2.0  Trial,       Recovered,   Final
                       final        after tree   after tree   derivative
=====================  ===========  ===========  ===========  ===========
spares                 23,302       19,122       16,509       16,509
clock tree             60,539       55,575       43,172       45,365
scan enable tree       21,004       21,004       11,823       11,823
hold                   5,764        2,765        2,154        3,406
port buffers           1,136        1,495        1,479        1,435
repair                 55,588       49,221       52,596       55,120
antenna diodes         0            0            0            27
ties                   7,265        7,265        7,265        7,265
logic                  973,086      971,259      970,465      970,724
total, filler aside    1,147,684    1,127,581    1,105,200    1,111,674
=====================  ===========  ===========  ===========  ===========

The columns after the tree come from the clock stage of the first layout
(square grid, cluster diameter 60 um) and of the recovered one (lattice
with an inset of 20 um, diameter 100 um); the final column is the routed
layout that sign-off judged. The steps were:

* Spares. The diamond lattice gives the same reach with fewer clusters
  (floorplan document, section Spare cells): 46 clusters and 99 bank groups,
  1,277 cells and 16,509 um2, 1.65% of the cells after scan, against 56
  clusters, 19,122 um2 and 1.91% on the square grid at the same reach.
* Scan enable. The leaves of its tree, 1,264 of 1,447 buffers with eight
  scan cells each, are sg13g2_buf_1 in place of sg13g2_buf_4 (-9,181 um2).
* Clock tree. At a cluster diameter of 60 um the 139 gated branches left
  2,334 leaf buffers for 9,241 sinks; at 100 um there are 1,574, and 2,086
  tree buffers in all against 3,212 in release 2.0 (-12,400 um2 after the
  tree, WNS +1.47 against +1.48 ns). Five leaves lost their only sinks when
  the bank clock pins moved up their branches, and the clock stage now takes
  such buffers out (``clock_remove_idle_buffers``), so no tree buffer
  drives nothing. Release 2.0 keeps its eight.
* Hold. Repair works against the derivative's own slack at slow and hold at
  fast with release 2.0's margins, and inserts 303 buffers against 613.

Two more ideas were tried at placement and dropped. Without the placer's
timing-driven buffering (``-keep_resize_below_overflow 0``) synthesis's
2,681 buffers stayed and repair added 2,228 more, which gave 2,208 um2 more
than with it. Taking synthesis's buffers out before placement as well left
repair 4,464 buffers for long nets and put 91.6% density around the spare
group ``bank7g2``, which stopped the placement stage. The repair cells of
the final layout are mostly the placer's timing-driven buffers and sizes of
drive 1.

A first lattice 20 um inside the band put clusters against the banks' read
registers, and one read register of bank 0 lay 58.1 um from its nearest
gate group against the check's 30 um. At 24 um every read register lies
within 27.7 um of a group and the reach is 190.5 um. The recovered
placement's global route ended with no overflow (usage 47.3%, 53.7%,
26.0%, 15.2% and 15.2% on Metal2 to TopMetal1, tightest area 98%), and its
congestion map is runs/compact/recovered_congestion.png.

Layout
======

The layout stages of the derivative at the release candidate's scripts give the figures in
the table below, at 8.695 ns with the flow's estimates.

==============  ===========  ==========  =============================================
Stage           Setup WNS    Hold WNS    Notes
==============  ===========  ==========  =============================================
placement       +1.129 ns                start utilization 64.82%, 1,277 spares
clock tree      +1.55 ns     +0.10 ns    2,086 tree buffers, 186 hold buffers
route           +1.52 ns     +0.10 ns    no overflow, 117 hold buffers, 0 router violations
final           +1.52 ns     +0.10 ns    57,363 cells and 9 banks, filler aside
==============  ===========  ==========  =============================================

The clock gates' enables have +2.982 ns at placement and +1.856 ns after
the tree. The own clock check with nominal extraction gives a clk insertion
delay of 1.128 to 1.576 ns and a skew of 0.448 ns at slow (0.726 to 1.022,
0.295 ns typical, 0.496 to 0.700, 0.203 ns fast) over 9,241 sinks and the
nine SRAM clock pins, whose leads over their read registers are 0.230 to
0.423 ns at slow. Release 2.0 has 1.715 ns and 0.451 ns at slow.

Sign-off
========

The derivative's configuration signoff/sync_refiner_compact.toml includes
the locked limits of the derivative and the modes, scan, port budgets and
crossings that every layout of the level shares. The first layout (final
DEF sha256 17b42190...) ended ``SIGNOFF PASS sync_refiner_compact: 30
passed`` with 40.814 mW, and its five idle tree leaves were then taken out.
The run ``signoff run signoff/sync_refiner_compact.toml --out
build/signoff/compact -j 6 --record`` on the main build of the final layout
and the views of commit aace9bf ended ``SIGNOFF PASS sync_refiner_compact:
30 passed`` (not applicable: frozen, levels, faults, record) and wrote the
derivative's rows of runs/signoff.csv. It took 44 minutes beside other
runs. Its figures are given in the table below beside release 2.0's at the
same grade.

=============================================  ===================  ===================
Figure                                         Release 2.0, 115     Derivative
=============================================  ===================  ===================
die area                                       3,395,294 um2        2,708,856 um2
cell area, filler aside                        1,147,684 um2        1,111,674 um2
power at the workload, typical                 42.607 mW            40.758 mW
workload_ns                                    992,457.089          992,457.089
setup at slow, ``func``                        +1.559 ns            +1.560 ns
setup at typical and fast, ``func``            +2.767, +3.257 ns    +2.786, +3.263 ns
hold at fast, typical and slow                 +0.059, +0.129,      +0.085, +0.184,
                                               +0.250 ns            +0.321 ns
scan shift at 25 MHz, setup at slow            +7.521 ns            +7.660 ns
clk mean arrival, slow, typical, fast          1.755, 1.137,        1.626, 1.044,
                                               0.779 ns             0.713 ns
register skew, port skew                       0.138, 0.082 ns      0.130, 0.067 ns
static IR drop, VDD and VSS                    0.051%, 0.045%       0.052%, 0.038%
wire length                                    not read             3,224,987 um
=============================================  ===================  ===================

The power is 1.850 mW below release 2.0's, 1.515 mW of it in the clock
tree, by the breakdown by kind and unit made again on the final layout
(run record "Power of the compact derivative"). The first layout's
breakdown gave 1.794 mW, 1.490 mW of it in the tree.

Own checks
==========

The own checks ran on the derivative's final layout and netlist at commit
aace9bf's scripts (``make own-checks-compact`` and the build's checks),
each with its bad case. Their figures are given in the table below.

=====================================  ========================================================  ================================
Check                                  Result                                                    Bad case
=====================================  ========================================================  ================================
scan shift through every chain         8 chains, 11,192 bits, 0 wrong                            crossed chains: 695 bits wrong
four-state reset with the spares       92 of 92 spare flip-flops at 0                            spare_r2c04_dff1 untied: fails
weak steps on the netlist              weak_hold and weak_idle pass                              (release 2.0's)
clock check, nominal extraction        skew 0.448 / 0.295 / 0.203 ns, insertion at most          delayed sink: 3.608 ns, fails
                                       1.576 ns at slow
current density                        worst ratio 0.116, Metal1                                 scaled segment: fails
rule report, routed                    7,975 padded of 7,975, 570 trunks with 0 um below         no technology LEF: vias lost
                                       Metal4, 0 of 46,678 shapes on reserved tracks
spare check, placed design             107 items pass, reach 190.5 um                            floating input, missing
                                                                                                 cluster, unchained register
spare reach by path class              no endpoint below 1 ns at 8.695 ns                        empty spare list (release 2.0's)
abstract check                         829 of 829 reserved tracks open, pins on their edges      unmodified abstract, wrong side,
                                                                                                 TopMetal2 shape, size: each fails
floorplan check                        ratio, rows, sites, start 64.82% of 64.99%, channels,     over its bound: 65.06%, fails
                                       pin edges, spans and order
spare-cell list                        1,277 cells                                               renamed spare: fails
=====================================  ========================================================  ================================

The current density check reads the derivative's own sign-off currents at
115 MHz, since it has no other grade.

Views
=====

``make views CONFIG=sync_refiner_compact`` builds the GDS, the abstract,
the Liberty models (``func`` slow, typical and fast, ``shift`` slow and
fast), the netlists, the SPEF of three corners, the SDC of both modes and
the spare-cell list into build/compact/views. The abstract, the models and
the list are committed in views/compact and proved equal to those rebuilt
by sign-off's rebuilt check. The models' minimum periods are those of flat
timing with the committed constraints: clk 7.132 ns at slow in ``func``
and 16.565 ns in ``shift``. Their rising clk arcs lie 0.088 ns below the
clock check at slow, by the driving cell of the constraints on the clock
port (runs/clock_latency_compact.rst).

Release bars on the main build
==============================

The release bars were applied on the main build to all three
configurations, side by side with ``-j 5`` each, with the mended scoreboard
and release 2.0's layout as rebuilt by the shared flow: ``signoff run
signoff/NAME.toml --out build/signoff/rel_NAME --release`` ended ``SIGNOFF
PASS`` with 31 passed for sync_refiner, sync_refiner_130 and
sync_refiner_compact (not applicable: frozen, levels, faults; lock and
record pass). Release 2.0 keeps 42.607 and 48.080 mW, +1.559 and +0.556 ns
and hold +0.059 ns. The summary lines are in
runs/excerpts/signoff_main_release_bars_aa3c902.txt. ``bash .ci/run`` in a
fresh clone of commit aa3c902 with an empty HOME passed in 17 minutes 3
seconds (CI_THREADS=4).

Release 2.1
===========

Release 2.1 was built in a clean clone of commit 2788516 with an empty
build folder. ``make signoff SIGNOFF_FLAGS=--record`` ran synthesis and
release 2.0's layout, held its final DEF to its checksum
(``build/final/sync_refiner.def: OK``), built the derivative, and judged
all three configurations one after the other, each with its own checks.
It ended with status 0 after 2 hours 24 minutes. Each run ended as below,
and none changed runs/signoff.csv, so every recorded figure was repeated.

=====================  ==============================  ===========================  ==========
Configuration          ``--record`` (``-j 8``)         ``--release``                Own checks
=====================  ==============================  ===========================  ==========
sync_refiner           ``SIGNOFF PASS``, 30 passed     ``SIGNOFF PASS``, 31 passed  pass
sync_refiner_130       ``SIGNOFF PASS``, 30 passed     ``SIGNOFF PASS``, 31 passed  pass
sync_refiner_compact   ``SIGNOFF PASS``, 30 passed     ``SIGNOFF PASS``, 31 passed  pass
=====================  ==============================  ===========================  ==========

The ``--release`` runs (``signoff run signoff/NAME.toml --out
build/signoff/rel_NAME --release``) each started once its ``--record`` run
had ended, beside the runs still going, with ``-j 6`` for both grades of release 2.0
(21 and 20 minutes) and ``-j 8`` for the derivative (16 minutes). Their
summary lines, and those of the ``--record`` runs, are in
runs/excerpts/signoff_release_2788516.txt.

The derivative's final DEF, both netlists, the abstract, the five models,
the SDC of both modes and the spare-cell list were byte for byte those of
the main build of commit aace9bf. Its GDS differed only in the dates of
its 219 library and structure records, and its SPEF only in their date
lines. Release 2.0's committed views equalled those rebuilt. The own
checks repeated the figures of section Own checks, with every bad case
failing.

``bash .ci/run`` in a fresh clone of commit 3bdeaaf, which adds the
overrun probe outside CI and documents only, passed with an empty HOME in
15 minutes 25 seconds (CI_THREADS=4).

Not checked or left open
========================

* Release 2.0's RTL, and so both dies, keep a fault that a directed probe
  found after release 2.0 (design review OR-1 to OR-3,
  runs/overrun_last_take.rst). A burst on the cycle of a finishing step's
  last take or decision loses its record and stops the block until reset.
  ``make overrun-last-take-probe`` fails on it and stays outside CI as a
  listed miss. The fix, both terms limited to ``overrun && run_live``, was
  run in an uncommitted copy only.
* Only one arrangement was tried, because the trial routed without
  overflow; the outline was never grown.
* The derivative has no 130 MHz figure.
* Release 2.0's carried items apply here too: IR with an
  ideal feed at every TopMetal1 pin, metal density unchecked, the SRAMs as
  black boxes in DRC and LVS, the SRAM's -55 C view at fast, and the
  abstract checked by script only.
