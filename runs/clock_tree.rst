=============================================
Clock tree balanced at the SRAM clock pins
=============================================

.. sectnum::

Cause
=====

The ``clk`` tree of the frozen layout is built by clock tree synthesis from
the north pin, and it clocked the nine SRAM clock pins (``A_CLK``) 0.3 to
0.5 ns ahead of the registers. The registers alone lay within 0.145 ns of
each other at the slow corner, gated and ungated alike, so the banks set
almost all of the 0.507 ns of skew that the own clock check measured
against the limit of 0.6 ns.

The group report ``scripts/clock_groups.tcl`` was written for this, and
was run at commit 2d1803a on the layout and parasitics of the run record
"Full sign-off of the frozen sync_refiner" (commit d3c6ff7):

    make clock-groups CHECKS_BUILD=build/cts_h/checks_full \
      CLOCK_DEF=build/signoff/full/layout/final.def \
      CLOCK_SPEF_DIR=build/signoff/full/parasitics

Its worst pair at the slow corner, with each stage's location in die
coordinates (um) and the arrival at its output (ns), is given below. Both branches share the root in the channel and the buffer
at the band's centre, and then part.

::

    worst clk skew 0.538 ns
    earliest sink, 7 stages
       1 clkbuf_0_clk         sg13g2_buf_16   ( 1118.40,  1459.08)   0.192
       2 clkbuf_1_0__f_clk    sg13g2_buf_16   (  973.92,   744.66)   0.411
       3 clkbuf_leaf_0_clk    sg13g2_buf_16   (  419.04,   892.08)   0.651
       4 clkbuf_leaf_2_clk    sg13g2_buf_8    (  294.72,  1262.52)   0.855
       5 clkbuf_4_4_0_clk     sg13g2_buf_4    (  225.60,  1330.56)   0.999
       6 clkbuf_5_5__f_clk    sg13g2_buf_4    (  221.76,  1330.56)   1.123
       7 clkbuf_leaf_26_clk   sg13g2_buf_4    (  212.64,  1330.56)   1.250
         u_bank_array.gen_bank[0].u_bank.u_macro/A_CLK               1.251
    latest sink, 9 stages
       1 clkbuf_0_clk         sg13g2_buf_16   ( 1118.40,  1459.08)   0.192
       2 clkbuf_1_0__f_clk    sg13g2_buf_16   (  973.92,   744.66)   0.411
       3 clkbuf_2_0__f_clk    sg13g2_buf_16   ( 1138.08,   434.70)   0.656
       4 clkbuf_3_1_0_clk     sg13g2_buf_16   (  977.28,  1198.26)   0.914
       5 clkbuf_4_7__f_clk    sg13g2_buf_8    ( 1195.20,  1137.78)   1.045
       6 clkbuf_leaf_14_clk   sg13g2_buf_8    ( 1164.48,  1141.56)   1.196
       7 clkbuf_6_6_0_clk     sg13g2_buf_8    ( 1492.80,  1145.34)   1.402
       8 clkbuf_7_20__f_clk   sg13g2_buf_8    ( 1737.12,  1118.88)   1.596
       9 clkbuf_leaf_150_clk  sg13g2_buf_4    ( 1925.28,  1175.58)   1.786
         u_config_sync.u_request_sync.stage_first$_DFF_PN0_/CLK      1.788
    the branches part after stage 2, clkbuf_1_0__f_clk

At the typical and fast corners the earliest sink is the same bank 0 pin,
and the latest is a register behind a clock gate
(``gen_lane[1].u_correlator_lane.ramp_hold[3]`` at typical,
``u_ramp_generator.gen_slot[2].slot_a[5]`` at fast).

Designed tops
=============

Three trees with a top built by script were tried. Each finds the banks,
the channel of the north strip that holds the ``clk`` pin and the clock
gates by query. The root sg13g2_buf_16 sits under the pin in the channel
between banks 1 and 2, a trunk buffer at the end of the channel on the
band's middle line drives one spine buffer for each half of the band, and
each spine buffer drives the taps of four regions (two columns by two rows),
each placed at the centre of its sinks. They were judged at the clock tree
stage from placement estimates, with
``CLOCK_ESTIMATE=1 make clock-groups CLOCK_DEF=.../sync_refiner_cts.def``.

1. Commit 80da2f9. Registers hang on the region taps, the clock gates and
   SRAM pins on four gate taps fed from the trunk, and the six gates that
   drive more than 300 registers on the root's net. The trees below are
   built with ``-clk_nets`` on the tap nets and the gated nets, and every
   group (tap, gate or SRAM pin) is then held back by buffers to the latest
   group's mean. The gates of the decision unit, whose 171 registers span
   670 um, arrived last at 2.34 ns by the derated estimate, so 521 pad
   buffers went in. The insertion reached 3.10 ns at the slow corner, over
   the 2.7 ns limit, and ``ring_clk``, whose gated nets had to be listed
   as well, lost its balance (0.994 ns between its registers).
2. Commit 0a6f758. Every ``clk`` sink hangs on a region tap, and the tree
   builder starts from the clock sources without a net list, so that it
   balances the gated branches itself. It moved the script's buffers (the
   east spine buffer from x = 1,630 um to 984 um) and buffered the trunk
   again, which gave 12 levels at most where the stock tree has 10.
3. Commit 0a6f758 with the script's buffers locked. The builder still
   added its own levels around them (latency 1.444 to 1.964 ns, 9 to 13
   levels, by its own report), and the locked cells stopped the run at the
   legality check (DPL-0033).

The stock tree with the bank pins held back (section 3) was better at
every corner, as the table below shows. Skew and the largest arrival are
from placement estimates without derates.

==========================================  =============================  ================
Tree at the clock tree stage                Skew slow / typical / fast     Largest, slow
==========================================  =============================  ================
stock, frozen layout                        0.730 / 0.556 / 0.447 ns       2.302 ns
stock with bank pins held back (kept)       0.306 / 0.291 / 0.287 ns       2.302 ns
designed top 1, own trees and balance       0.517 / 0.458 / 0.414 ns       3.099 ns
designed top 2, builder below the taps      0.362 / 0.320 / 0.289 ns       2.421 ns
==========================================  =============================  ================

Fix
===

The tree is built as before. Each bank clock pin is then held back by
sg13g2_buf_2 cells in front of it, one at a time, until its arrival at the
slow corner lies within 0.04 ns of the registers' mean (commit 6ecf24e,
kept at commit 2a55321). Routing and the final stage followed unchanged in
build/cts_h/place_b and build/cts_h/final. The tree before and after is
given in the table below.

==========================  ============================  ============================
Figure                      Frozen layout                 Kept tree
==========================  ============================  ============================
``clk`` tree buffers        2,641                         2,641 and 34 at the banks
``clk`` levels, registers   7 to 10                       7 to 10
``clk`` levels, SRAM pins   7 or 8                        10 to 12 (3 to 5 pads each)
``ring_clk`` tree           277 buffers, 7 levels         277 buffers, 7 levels
clock trunk nets            633                           667
==========================  ============================  ============================

Every trunk was routed on Metal4 and Metal5 in the first round, and no
antenna diode was needed on a trunk.

Results
=======

Groups
------

The group report was run at commit 2a55321 on the layout and parasitics of
the sign-off run below (``make clock-groups CHECKS_BUILD=build/cts_h/checks_signoff_b
CLOCK_DEF=build/signoff/cts_h/layout/final.def
CLOCK_SPEF_DIR=build/signoff/cts_h/parasitics``). Each cell of the table
below gives the mean arrival and the skew within the group in ns, before
(frozen layout) and after.

=====================  ===============  ===============  ===============  ===============  ===============  ===============
Group                  Slow before      Slow after       Typical before   Typical after    Fast before      Fast after
=====================  ===============  ===============  ===============  ===============  ===============  ===============
``clk``, every sink    1.726 / 0.538    1.729 / 0.150    1.111 / 0.358    1.113 / 0.101    0.759 / 0.252    0.760 / 0.086
SRAM, north strip      1.317 / 0.153    1.715 / 0.047    0.848 / 0.108    1.096 / 0.018    0.586 / 0.085    0.756 / 0.016
SRAM, south strip      1.364 / 0.124    1.711 / 0.082    0.874 / 0.074    1.090 / 0.053    0.600 / 0.047    0.747 / 0.039
SRAM, west (bank 8)    1.284            1.683            0.820            1.068            0.560            0.730
gated registers        1.728 / 0.134    1.730 / 0.134    1.113 / 0.104    1.114 / 0.101    0.759 / 0.087    0.760 / 0.086
ungated registers      1.721 / 0.144    1.724 / 0.150    1.105 / 0.086    1.107 / 0.090    0.759 / 0.060    0.760 / 0.060
``ring_clk``           1.194 / 0.040    1.198 / 0.038    0.768 / 0.038    0.771 / 0.037    0.522 / 0.033    0.524 / 0.033
=====================  ===============  ===============  ===============  ===============  ===============  ===============

The worst pair after the fix lies between two registers at every corner. At
the slow corner it is ``u_result_stream.res_tvalid`` (1.647 ns, 10 stages,
east end of the band) against ``u_bank_array.gen_bank[4].u_bank.read_data[28]``
(1.797 ns, 9 stages, south-west), whose branches part after
``clkbuf_1_0__f_clk``. At typical and fast it is a register behind lane 0's
clock gate against one behind lane 1's, parting after ``clkbuf_leaf_0_clk``.

Latency
-------

The latency from the pin to the registers and SRAM clock pins, from the same
two reports, is given in the table below as minimum, mean and maximum in ns.

============  ========  =====================  =====================
Clock         Corner    Frozen layout          Kept tree
============  ========  =====================  =====================
``clk``       slow      1.251 / 1.726 / 1.788  1.647 / 1.729 / 1.797
``clk``       typical   0.796 / 1.111 / 1.154  1.053 / 1.113 / 1.154
``clk``       fast      0.542 / 0.759 / 0.794  0.709 / 0.760 / 0.795
``ring_clk``  slow      1.173 / 1.194 / 1.213  1.176 / 1.198 / 1.214
``ring_clk``  typical   0.744 / 0.768 / 0.782  0.748 / 0.771 / 0.784
``ring_clk``  fast      0.499 / 0.522 / 0.533  0.502 / 0.524 / 0.535
============  ========  =====================  =====================

Own clock check
---------------

The own clock check extracts the layout at nominal RC. It was run on the
frozen layout's build/final (run record "Full sign-off of the frozen
sync_refiner") and, at commit 2a55321, on the kept tree with
``make check-clocks CHECKS_BUILD=build/cts_h/checks_final_b
CLOCK_DEF=build/cts_h/final/sync_refiner.def``. Both pass at every corner,
and the results are given in the table below against the limits of 2.7 ns
and 0.6 ns.

========  ==============================  ==============================
Corner    Frozen layout, range / skew     Kept tree, range / skew
========  ==============================  ==============================
slow      1.164 to 1.671 / 0.507 ns       1.534 to 1.670 / 0.137 ns
typical   0.745 to 1.080 / 0.335 ns       0.990 to 1.080 / 0.090 ns
fast      0.506 to 0.736 / 0.230 ns       0.664 to 0.738 / 0.074 ns
========  ==============================  ==============================

Timing
------

The sign-off run was
``signoff run signoff/sync_refiner.toml --only slack,clocks,electrical
-D final=build/cts_h/final --out build/signoff/cts_h -j 8`` at commit
6ecf24e, and it passed all three checks (42, 16 and 19 items). The flow's
own estimates and the sign-off figures are given in the table below.

================================  ===================  ===================
Figure                            Frozen layout        Kept tree
================================  ===================  ===================
clock tree stage, setup / hold    +1.20 / +0.10 ns     +0.86 / +0.10 ns
routed, setup / hold              +1.19 / +0.10 ns     +0.86 / +0.10 ns
sign-off setup, func, slow        +1.256 ns            +0.917 ns
sign-off hold, func, fast         +0.071 ns            +0.072 ns
sign-off hold, shift, fast        +0.065 ns            +0.054 ns
sign-off clock skew (registers)   0.146 ns             0.150 ns
sign-off port skew, clk, slow     0.082 ns             0.081 ns
sign-off clock slew, typical      51.9 ps              51.9 ps
================================  ===================  ===================

The setup slack fell by 0.34 ns because the banks are now clocked later.
The worst path is still the SRAM read, from bank 8's ``A_DOUT[3]`` to its
read register. The TNS stayed 0 at every stage.

Not checked
===========

Only the slack, clocks and electrical checks of sign-off were run on the
kept tree. DRC, LVS, antennas, the rule report and the IR drop were not, and
no GDS was written. The tree was not rebuilt in build/place and build/final,
which still hold the frozen layout. The designed tops were judged at the
clock tree stage only and were not routed. The group report sets no limits,
so it has no bad case of its own. The verdict on insertion and skew stays
with the own clock check and its bad case ``make check-clocks-bad``.
