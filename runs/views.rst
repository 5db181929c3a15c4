=================================================
Hand-off views of the final sync_refiner layout
=================================================

.. sectnum::

Run
===

The views were built by ``make -j3 views VIEWS_DIR=build/views_h/final2``
at commit 5617efb, from the final layout in build/final that the full
sign-off of commit d3c6ff7 judged (its layout/final.def is the same file).
The build took 145 s of wall time with four threads a session. Then ``make
check-abstract-bad check-sdc-bad check-views-repeat
VIEWS_DIR=build/views_h/final2`` ran the bad cases and a second build. The
abstract and the three models committed in views/ (commit e407749, built
the same way at commit 565b7e1) are byte for byte those of this run.

Every view is built from the final DEF (``VIEWS_DEF``, default
build/final/sync_refiner.def) into ``VIEWS_DIR`` (default build/views). The
layout is hashed into the views' content stamp but never remade from
``make views``, so ``make final gds`` must run first.

Views
=====

The views and their sizes in that run are given in the table below.

============================  ============  =============================================
File                          Size (bytes)  Built by
============================  ============  =============================================
sync_refiner.gds              82,017,120    copy of the merged stream that sign-off judged
sync_refiner.lef              120,818       views_abstract.tcl (layout tool)
sync_refiner.v                17,806,605    copy of the final netlist
sync_refiner_supply.v         22,770,156    views_abstract.tcl, with supply ports
sync_refiner_slow.spef        66,878,852    views_parasitics.tcl (OpenROAD)
sync_refiner_fast.spef        66,915,180    views_parasitics.tcl (OpenROAD)
sync_refiner_typical.spef     66,892,473    views_parasitics.tcl (OpenROAD)
sync_refiner_slow.lib         500,153       views_model.tcl (layout tool)
sync_refiner_fast.lib         498,486       views_model.tcl (layout tool)
sync_refiner_typical.lib      500,235       views_model.tcl (layout tool)
sync_refiner_func.sdc         38,252        views_sdc.tcl (OpenROAD)
sync_refiner_shift.sdc        36,067        views_sdc.tcl (OpenROAD)
============================  ============  =============================================

Abstract
--------

The layout tool's abstract writer gives the pins with their antenna figures
and, with ``-bloat_occupied_layers``, one obstruction over the whole block on
each layer in use. That Metal5 obstruction would close the reserved tracks,
so views_abstract.tcl replaces every obstruction. Each layer from Metal1 to
TopMetal1 is covered except for each pin's shape grown by the layer's
spacing. Metal5 is also left open in a channel of 0.62 um around every
reserved track, a 0.20 um wire with 0.21 um of spacing on each side. Block
metal that reached into a channel would stay obstructed there. Of 47,122
Metal5 shapes none does, and the abstract log reads::

    reserved channels: 928, half width 0.31 um, 47122 Metal5 shapes, 0 of them within a channel
    obstructions on Metal3: 253 rectangles
    obstructions on Metal5: 927 rectangles
    obstructions on TopMetal1: 60 rectangles

``check_abstract.py`` passed all eight of its items: class BLOCK, size
2180.16 x 1557.36 um equal to the DIEAREA, 159 pins as in the DEF, every
signal pin on the edge of its group in setup.tcl, VDD and VSS on TopMetal1,
obstructions on Metal1 to TopMetal1, no shape on TopMetal2 and all 928
reserved tracks open across the block.

Timing models
-------------

Each model is written in a session of its own, from the corner's SPEF and a
copy of the functional constraints in the build folder without
``set_driving_cell`` and ``set_timing_derate``. The models hold setup and
hold at every data input (70), clock to output at every output (83) for
clk and ring_clk, pin capacitances and the clock tree's insertion delay.
scan_en and scan_mode carry no arcs, because the functional mode holds them
at 0. The
insertion delay at zero input slew is given in the table below.

======  =====================  =====================
Corner  clk, min to max (ns)   ring_clk, min to max
======  =====================  =====================
slow    1.161 to 1.699         1.112 to 1.152
fast    0.514 to 0.766         0.478 to 0.512
typ     0.745 to 1.103         0.708 to 0.747
======  =====================  =====================

The slow clk figures lie within 0.03 ns of the clock check's 1.164 to
1.671 ns on the same layout.

Parasitics
----------

The sign-off run extracted the layout once with the kit's
IHP_rcx_patterns.rules at nominal and scaled the capacitance by 1.12 (slow)
and 0.88 (fast) through the C_UNIT of its SPEF, with resistance unchanged.
views_parasitics.tcl extracts with the same rules and applies the same
factors with ``adjust_rc``. The total capacitance of the 59,603 nets equals
sign-off's at each corner (552.194, 433.867 and 493.031 pF), and the ratio
of nine nets in ten lies within 3.2 ppm of 1.

Constraints
-----------

views_sdc.tcl evaluates each mode's committed SDC on the routed layout with
propagated clocks and the slow and fast parasitics loaded together, so each
reference pin suits both corners. Every constraint command is written with
its arguments evaluated and its objects named, the port budgets with the
reference pins that the helper chose and every exception with its reason
comment kept above it. views_sdc_read.tcl then reads the written file alone,
without the helper and without the tree flag. Both modes read without any
message, and the worst slack equals that of the committed SDC and of
sign-off, as the table below shows.

=====  ======  ==========================  ==================
Mode   Corner  Setup / hold, written SDC   Sign-off d3c6ff7
=====  ======  ==========================  ==================
func   slow    +1.2563 / +0.2897 ns        +1.2563 / +0.2897
func   fast    +3.1366 / +0.0712 ns        +3.1373 / +0.0712
shift  slow    +7.6237 / +0.2897 ns        +7.6237 / +0.2897
shift  fast    +8.2796 / +0.0649 ns        +8.2796 / +0.0651
=====  ======  ==========================  ==================

Sign-off reads each corner in a session of its own, so its reference pin can
differ, which accounts for up to 0.7 ps.

Models against flat timing
==========================

compare_model.tcl times the routed block flat with the corner's SPEF, then
the model through a harness that instantiates it, with the same clocks, case
analysis and output load, zero input slew, zero port delays, propagated
clocks and no derates. compare_model.py joins the two port tables. The
results are given in the table below, with the largest difference of each
check and the count of ports over 1%.

=======  =================  =====  ======  ===========================  =========  =========
Corner   Check              Ports  > 1%    Largest difference           ns         %
=======  =================  =====  ======  ===========================  =========  =========
slow     setup at input     70     0       ring_in_data[6] (ring_clk)   +0.0015    0.15
slow     hold at input      70     4       ring_in_data[4] (ring_clk)   +0.0082    7.40
slow     clock to output    83     0       scan_out[1] (clk), late      +0.0018    0.07
fast     setup at input     70     0       ring_in_data[6] (ring_clk)   +0.0030    0.88
fast     hold at input      70     3       ring_in_data[2] (ring_clk)   +0.0019    1.30
fast     clock to output    83     0       res_tdata[28] (clk), late    +0.0009    0.09
typ      setup at input     70     0       ring_in_data[1] (ring_clk)   +0.0022    0.31
typ      hold at input      70     3       ring_in_data[2] (ring_clk)   +0.0040    2.21
typ      clock to output    83     0       fft_tready (clk), late       +0.0015    0.11
=======  =================  =====  ======  ===========================  =========  =========

The marked ports are ring_in_data[0], [2], [4] and [6], whose hold the model
states 2 to 8 ps above flat timing (7.40% of 0.111 ns at ring_in_data[4]).
The difference is pessimistic for the chip, and its cause was not found.
Every other port lies within 1%, and early clock to output within 0.06%.

Decisions
=========

Two exploratory runs of these scripts, before commit 565b7e1, decided the
tools and the model's constraints.

The layout tool's own extraction, with the same rules, put the median
capacitance of the 37,095 nets over 2 fF 4.4% above sign-off's (one net in
twenty more than 1.7% below, one in twenty more than 12.9% above), and it
has no ``adjust_rc``. OpenROAD's extraction equalled
sign-off's, so OpenROAD extracts for the views and also runs the
constraint steps and the comparison, as sign-off's own timer. The abstract
and the models stay with the layout tool.

With derates left in the model's constraints, the layout tool folded the 5%
OCV into the setup and hold arcs (0.07 to 0.15 ns over flat timing without
derates) but not into clock to output. The chip derates the model's arcs
itself, so the derates are taken out of the copy. OpenROAD's own
``write_timing_model`` matched the inputs within 0.01% but put late clock to
output 0.099 ns (3.7%) over flat at slow, and gave no early arcs, so it was
not used.

Checks seen to fail
===================

``make check-abstract-bad`` runs ``check_abstract.py`` on four bad abstracts,
and each one failed with its own line:

==========================  ===================================================
Abstract                    Failing line
==========================  ===================================================
writer's unmodified file    FAIL 0 of 928 reserved Metal5 tracks open
rst_n mirrored to the east  FAIL signal pins on their sides, ... rst_n does not
                            reach the left edge
TopMetal2 obstruction       FAIL 1 shapes on TopMetal2
size 0.48 um wider          FAIL size 2180.64 x 1557.36 um, die 2180.16 x
                            1557.36 um
==========================  ===================================================

``make check-sdc-bad`` appends a false path to a register that is not in the
layout to a copy of the written functional SDC. Reading it alone gave
``[WARNING STA-0363] pin 'u_retired_block.stage_first/D' not found``, so the
read check failed, as it must.

Repeated build
==============

``make check-views-repeat`` built the abstract and the models a second time
into a folder of their own, SPEF included, and found every file identical.
The sha256 of each, first 16 digits, is given in the table below.

========================  ================
File                      sha256
========================  ================
sync_refiner.lef          787d3dd873cb64af
sync_refiner_slow.lib     af651e36fb62f4a2
sync_refiner_fast.lib     d9d312847a75e0f4
sync_refiner_typical.lib  a0179a73433bb3d6
========================  ================

The writers' own header comments, which name them and their version, are
replaced by the banner. Neither file carries a date or a path.

Not checked
===========

The abstract was not read into a chip-level router, so access to its pins
from outside and routes on the reserved tracks are unproven. The models were
compared in the functional mode only, and without port exceptions: the
layout tool leaves exceptions with ``-to`` out of a model (its warning says
the model may be too tight), which touches only the reset ports here. The
SPEF files carry the extraction date. The resolved SDCs name registers of
this layout, so they must be built again with every new layout.
