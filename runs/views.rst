=================================================
Hand-off views of the final sync_refiner layout
=================================================

.. sectnum::

Run
===

The views were built by ``make -j3 views PNR_THREADS=4`` at commit 70a6243,
into the default build/views from the final layout in build/final. That
layout was closed at 7.692 ns at commit 29c338a, and sign-off judges it for
both speed grades. The build took 3 min 29 s of wall time with four threads
a session. ``make views-commit`` then copied the abstract and the five
models into views/, where commit 70a6243 holds them. After the build, ``make
check-abstract-bad check-sdc-bad check-model-period-bad PNR_THREADS=4`` ran
the bad cases on the same folder in 26 s, at the same commit with no local
change, and it left every view as it was.

These views replace those of release 1.0 (commit dcca57a), whose slow model
gave clk the writer's nominal minimum period of 7.333 ns. Every figure below
comes from the files of this run in build/views, unless a sign-off run is
named.

Each view is built from the final DEF (``VIEWS_DEF``, default
build/final/sync_refiner.def) into ``VIEWS_DIR`` (default build/views). The
layout is hashed into the views' content stamp but never remade from
``make views``, so ``make final gds`` must run first.

Speed grades
============

The block is signed off at two speed grades on one layout, 115 MHz (clk
period 8.695 ns) and 130 MHz (7.692 ns). Each grade's file
(constraints/sync_refiner_grade_115.sdc and sync_refiner_grade_130.sdc)
holds the clk period alone, and every step of the views reads it ahead of
the mode's file. The resolved constraints are written once for each mode
and grade. The timing models are written once, from the 130 MHz grade's
constraints, because their arcs do not depend on the clk period. Each model
carries a minimum period for each clock that covers both grades.

Views
=====

The views and their sizes are given in the table below.

=============================  ============  ==============================================
File                           Size (bytes)  Content
=============================  ============  ==============================================
sync_refiner.gds               82,034,030    copy of the merged stream in build/final
sync_refiner.lef               120,560       abstract
sync_refiner.v                 17,812,166    final netlist
sync_refiner_supply.v          22,764,287    final netlist with supply ports
sync_refiner_slow.spef         66,664,789    parasitics, capacitance times 1.12
sync_refiner_typical.spef      66,677,631    parasitics at nominal
sync_refiner_fast.spef         66,701,178    parasitics, capacitance times 0.88
sync_refiner_slow.lib          507,618       model, mode func, 1.08 V and 125 C
sync_refiner_typical.lib       507,377       model, mode func, 1.20 V and 25 C
sync_refiner_fast.lib          500,580       model, mode func, 1.32 V and -40 C
sync_refiner_shift_slow.lib    521,749       model, mode shift, 1.08 V and 125 C
sync_refiner_shift_fast.lib    514,603       model, mode shift, 1.32 V and -40 C
sync_refiner_func_115.sdc      38,169        resolved constraints, func at 8.695 ns
sync_refiner_func_130.sdc      38,169        resolved constraints, func at 7.692 ns
sync_refiner_shift_115.sdc     36,037        resolved constraints, shift, 115 MHz bounds
sync_refiner_shift_130.sdc     36,037        resolved constraints, shift, 130 MHz bounds
=============================  ============  ==============================================

Abstract
--------

The layout tool's abstract writer gives the pins with their antenna figures
and, with ``-bloat_occupied_layers``, one obstruction over the whole block on
each layer in use. That Metal5 obstruction would close the reserved tracks,
so views_abstract.tcl replaces every obstruction. Each layer from Metal1 to
TopMetal1 is covered except for each pin's shape grown by the layer's
spacing. Metal5 is also left open in a channel of 0.62 um around every
reserved track, a 0.20 um wire with 0.21 um of spacing on each side. Block
metal that reached into a channel would stay obstructed there. Of 48,490
Metal5 shapes none does, and the abstract log reads::

    reserved channels: 928, half width 0.31 um, 48490 Metal5 shapes, 0 of them within a channel
    obstructions on Metal1: 1 rectangles
    obstructions on Metal2: 1 rectangles
    obstructions on Metal3: 253 rectangles
    obstructions on Metal4: 23 rectangles
    obstructions on Metal5: 927 rectangles
    obstructions on TopMetal1: 60 rectangles

``check_abstract.py`` passed all eight of its items: class BLOCK, size
2180.16 x 1557.36 um equal to the DIEAREA, origin at the die corner, 159
pins as in the DEF, every signal pin on the edge of its group in setup.tcl
with VDD and VSS on TopMetal1, obstructions on Metal1 to TopMetal1, no
shape on TopMetal2 and all 928 reserved tracks open across the block.

Timing models
-------------

Each model is written in a session of its own, from the corner's SPEF and a
copy of the mode's constraints, after the 130 MHz grade's file, without
``set_driving_cell`` and ``set_timing_derate``. The functional models hold
setup and hold at every data input (70), clock to output at every output
(83) for clk and ring_clk, pin capacitances and the clock tree's insertion
delay. scan_en and scan_mode carry no arcs, because the functional mode
holds them at 0. The insertion delay at zero input slew, the earliest and
the latest of rise and fall, is given in the table below.

=======  =====================  =====================
Corner   clk, min to max (ns)   ring_clk, min to max
=======  =====================  =====================
slow     1.213 to 1.797         1.058 to 1.151
typical  0.807 to 1.163         0.678 to 0.740
fast     0.560 to 0.815         0.458 to 0.510
=======  =====================  =====================

The own clock check of the same layout (commit 29c338a) read 1.370 to
1.869 ns for clk at slow. It reads the functional constraints with their
driving cell at clk and takes every sink's late rising arrival, so its
figures are not those of the model at zero slew. The two were not
reconciled.

Minimum period
--------------

The model writer gives each clock the minimum period of its register paths
without derates and uncertainty. In release 1.0 the slow model gave clk
7.333 ns while sign-off needed 7.747 ns (design review, row SG-2), so a
chip timed at 7.692 ns with those views would pass a block that sign-off
fails. views_period.tcl therefore times the flat layout in one session for
each mode, grade and corner, with the committed constraints (5% derates,
0.26 ns setup uncertainty) and the views' SPEF of that corner. For each
clock it takes the period less the worst slack of the late checks that the
clock captures, port paths included. A set_max_delay bound counts only
where it equals the period of the capturing clock, because any other bound
does not move with that period. The bounds of one clk period therefore
count for clk in func and for no clock in shift, and the 40 ns bounds of
shift count for both shift clocks. views_model.tcl writes the largest
figure over both grades into the model, rounded up to the picosecond, with
a comment that states the flat figures and the writer's own.

The figures of the functional models are given in the table below. Both
grades gave the same flat figure to 1e-6 ns. The register-to-register
figure of the same timing is given for reference.

=======  ========  ===========  ============  ===========  ==============
Corner   Clock     Writer (ns)  Flat, both    Written      Register paths
                                grades (ns)   (ns)         (ns)
=======  ========  ===========  ============  ===========  ==============
slow     clk       6.9589       7.3439        7.344        7.3439
slow     ring_clk  6.7080       23.2646       23.265       7.0232
typical  clk       4.4260       6.1659        6.166        4.6579
typical  ring_clk  4.0230       22.0772       22.078       4.2069
fast     clk       2.9350       5.5971        5.598        3.0915
fast     ring_clk  2.5777       21.4067       21.407       2.6918
=======  ========  ===========  ============  ===========  ==============

At slow, clk is bound by the read of bank 2 (A_DOUT[31] to read_data[31]),
whose slack at 7.692 ns, +0.348 ns, is sign-off's worst setup slack on this
layout. At typical and fast, the 4.3 ns budget of res_tready sets the clk
figure, and the 20 ns budget of ring_in_data[0] sets the ring_clk figure at
every corner. Those ports' checks count because their budgets are fixed in
nanoseconds. The slow clk figure therefore lies 0.348 ns under the 130 MHz
period. The writer's own figure at slow, 6.959 ns, lies 0.385 ns under the
flat one.

Shift models
------------

The shift models are written like the functional ones, from the shift
constraints after the 130 MHz grade's file, one corner a session. Mode
shift holds scan_mode at 1 and leaves scan_en free, so these models carry
setup and hold of scan_en and of every scan_in against their clocks, and
clock to output at every scan_out. Each reset port also gets checks
against the other domain's clock, which gives 74 input checks in all. Their
minimum periods are given in the table below.

=======  ========  ===========  ============  ===========  ==============
Corner   Clock     Writer (ns)  Flat, both    Written      Register paths
                                grades (ns)   (ns)         (ns)
=======  ========  ===========  ============  ===========  ==============
slow     clk       6.9589       17.1109       17.111       7.3439
slow     ring_clk  6.7080       14.9944       14.995       7.0232
fast     clk       2.9350       13.0283       13.029       3.0915
fast     ring_clk  2.5777       12.1042       12.105       2.6918
=======  ========  ===========  ============  ===========  ==============

In shift, every input has a 10 ns budget. rst_n sets the clk figure through
the recovery check of a bank read register, and scan_en sets the ring_clk
figure at the scan enable of a ring register. Both lie far under the 40 ns
shift period.

Parasitics
----------

The sign-off timing runs of this layout extracted it once with the kit's
IHP_rcx_patterns.rules at nominal and scaled the capacitance by 1.12 (slow)
and 0.88 (fast) through the C_UNIT of their SPEF, with resistance unchanged.
views_parasitics.tcl extracts with the same rules and applies the same
factors with ``adjust_rc``. The totals of the 60,033 nets in each SPEF,
summed from their D_NET lines after the run, equal those of the 130 MHz
timing run at commit 29c338a at every corner (564.024, 503.592 and
443.161 pF).

Resolved constraints
--------------------

views_sdc.tcl evaluates the grade's file and then the mode's, command by
command, on the routed layout with propagated clocks and the slow and fast
parasitics loaded together, so each reference pin suits both corners.
Every constraint command is written with its arguments evaluated and its
objects named, the port budgets with the reference pins that the helper
chose and every exception with its reason comment kept above it. A
paragraph of the source that records no constraint is dropped together
with its comments, so the grade's guard leaves no trace. The functional
files of the two grades differ only in the clk period and the six bounds
of one clk period, and the shift files only in four such bounds.

views_sdc_read.tcl then reads each written file alone, without the helper
and without the tree flag. Every file read without a message, and its
worst slack equalled that of the committed constraints. The figures are
given in the table below, beside those of the sign-off timing runs of this
layout at commit 29c338a (``signoff run ... --only timing`` with
signoff/sync_refiner.toml at 115 MHz and signoff/sync_refiner_130.toml at
130 MHz).

=====  =====  ======  ===========================  ====================
Mode   Grade  Corner  Setup / hold, written (ns)   Sign-off (ns)
=====  =====  ======  ===========================  ====================
func   115    slow    +1.3511 / +0.2872            +1.3511 / +0.2874
func   115    fast    +3.0980 / +0.0640            +3.0979 / +0.0641
func   130    slow    +0.3481 / +0.2872            +0.3481 / +0.2874
func   130    fast    +2.0950 / +0.0640            +2.0949 / +0.0641
shift  115    slow    +7.7443 / +0.1355            +7.7443 / +0.1355
shift  115    fast    +8.3207 / +0.0373            +8.3207 / +0.0371
shift  130    slow    +6.7413 / +0.1355            +6.7413 / +0.1355
shift  130    fast    +7.3177 / +0.0373            +7.3177 / +0.0371
=====  =====  ======  ===========================  ====================

Sign-off reads each corner in a session of its own, so its reference pins
can differ. The two sets of figures differ by 0.2 ps at most.

Models against flat timing
==========================

compare_model.tcl times the routed block flat with the corner's SPEF, then
the model through a harness that instantiates it, with the same clocks,
case analysis and output load, zero input slew, zero port delays,
propagated clocks and no derates. It runs once for each grade's period for
the functional models, and once at 130 MHz for the shift models, because
the grade changes only exceptions, which the comparison leaves out. On the
model side it also reads each clock's minimum period as the timer sees it.
compare_model.py joins the two port tables and fails when a model's
minimum period lies below the flat figure of either grade.

Every model passed at both periods, each written minimum period lying 0.1
to 0.9 ps above the flat figure. The two periods gave the same port tables
apart from 0.1 ps of rounding at 12 port checks. The results at 130 MHz are
given in the table below, with the number of port checks and of those over
1%, the port of the largest difference, its share of the flat figure and
the largest share at any port.

=======  =====  ======================  ======  ====  ============================  =======  =====  =======
Corner   Mode   Check                   Checks  >1%   Largest difference            ns       %      Max %
=======  =====  ======================  ======  ====  ============================  =======  =====  =======
slow     func   setup at input          70      0     ring_in_data[1] (ring_clk)    +0.0008  0.05   0.26
slow     func   hold at input           70      3     ring_in_data[0] (ring_clk)    +0.0077  30.56  30.56
slow     func   clock to output, late   83      0     scan_out[0] (clk)             +0.0011  0.04   0.04
slow     func   clock to output, early  83      0     res_tdata[25] (clk)           -0.0018  0.08   0.08
typical  func   setup at input          70      0     ring_in_data[1] (ring_clk)    +0.0018  0.20   0.84
typical  func   hold at input           70      3     ring_in_data[0] (ring_clk)    +0.0041  10.02  10.02
typical  func   clock to output, late   83      0     res_tdata[15] (clk)           +0.0008  0.05   0.05
typical  func   clock to output, early  83      0     res_tdata[25] (clk)           -0.0014  0.09   0.09
fast     func   setup at input          70      1     ring_in_data[1] (ring_clk)    +0.0032  0.62   1.37
fast     func   hold at input           70      2     ring_in_data[2] (ring_clk)    +0.0018  1.47   2.46
fast     func   clock to output, late   83      0     res_tdata[27] (clk)           +0.0007  0.07   0.07
fast     func   clock to output, early  83      0     scan_out[0] (clk)             -0.0010  0.09   0.09
slow     shift  setup at input          74      0     ring_rst_n (ring_clk)         -0.0047  0.16   0.29
slow     shift  hold at input           74      3     ring_in_data[0] (ring_clk)    +0.0077  30.56  30.56
slow     shift  clock to output, late   83      0     scan_out[0] (clk)             +0.0011  0.04   0.04
slow     shift  clock to output, early  83      0     res_tdata[25] (clk)           -0.0018  0.08   0.08
fast     shift  setup at input          74      1     ring_in_data[1] (ring_clk)    +0.0032  0.62   1.37
fast     shift  hold at input           74      2     ring_in_data[2] (ring_clk)    +0.0018  1.47   2.46
fast     shift  clock to output, late   83      0     res_tdata[27] (clk)           +0.0007  0.07   0.07
fast     shift  clock to output, early  83      0     scan_out[5] (clk)             -0.0011  0.10   0.10
=======  =====  ======================  ======  ====  ============================  =======  =====  =======

All but one of the checks over 1% are hold checks, and the shift models
mark the same ports as the functional ones. At slow they are
ring_in_data[0], [2] and [6], where the model is pessimistic by 7.7, 6.0
and 0.3 ps. The 30.56% at ring_in_data[0] is 7.7 ps on a flat hold of
-25.2 ps. At typical they are ring_in_data[0] and [2] (4.1 and 3.8 ps,
pessimistic) and rst_n against clk, where the model is 0.4 ps optimistic
(1.63% of -24.6 ps). At fast they are the hold of ring_in_data[0] and [2]
(1.6 and 1.8 ps) and the setup of ring_in_data[5] (1.8 ps, 1.37%), all
pessimistic. The cause of the ring_in_data differences was not found.
Elsewhere the functional models are optimistic by 0.6 ps at most.

The scan ports of the shift models lie within 0.27% (setup of scan_in[7]
against ring_clk at fast). The shift models are optimistic at the reset
ports, by up to 5.1 ps in the hold of ring_rst_n against clk at slow
(0.41%) and 4.7 ps in its setup against ring_clk (0.16%).

Decisions
=========

Two exploratory runs of these scripts, before commit 565b7e1, decided the
tools and the model's constraints.

The layout tool's own extraction, with the same rules, put the median
capacitance of the 37,095 nets over 2 fF 4.4% above sign-off's (one net in
twenty more than 1.7% below, one in twenty more than 12.9% above), and it
has no ``adjust_rc``. OpenROAD's extraction equalled sign-off's, so
OpenROAD extracts for the views and also runs the constraint steps, the
minimum periods and the comparison, as sign-off's own timer. The abstract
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

``make check-abstract-bad`` runs ``check_abstract.py`` on four bad abstracts.
Each one failed with its own line, as the table below shows.

==========================  ===================================================
Abstract                    Failing line
==========================  ===================================================
writer's unmodified file    FAIL 0 of 928 reserved Metal5 tracks open, ...
rst_n mirrored to the east  FAIL signal pins on their sides, ... rst_n does not
                            reach the left edge
TopMetal2 obstruction       FAIL 1 shapes on TopMetal2
size 0.48 um wider          FAIL size 2180.64 x 1557.36 um, die 2180.16 x
                            1557.36 um
==========================  ===================================================

``make check-sdc-bad`` appends a false path to a register that is not in the
layout to a copy of sync_refiner_func_130.sdc. Reading it alone gave
``[WARNING STA-0363] pin 'u_retired_block.stage_first/D' not found``, so the
read check failed, as it must.

``make check-model-period-bad`` copies the slow model with clk's minimum
period set back to the writer's nominal figure, as release 1.0 had it, and
runs the model side and the comparison on it. On this layout that figure is
6.9589 ns. compare_model.py exited with status 1 and reported::

    clk          115    8.6950    7.3439    6.9589   -0.3850  FAIL below flat timing
    clk          130    7.6920    7.3439    6.9589   -0.3850  FAIL below flat timing

Committed views
===============

The abstract and the five models in views/ are byte for byte those of this
run. The sha256 of each, first 16 digits, is given in the table below.

===========================  ================
File                         sha256
===========================  ================
sync_refiner.lef             32c24d7b4748dc3d
sync_refiner_slow.lib        9350b58a36700745
sync_refiner_typical.lib     0d677eddab2c799b
sync_refiner_fast.lib        6b1e5d5439d9eff4
sync_refiner_shift_slow.lib  ab1b8fe042127392
sync_refiner_shift_fast.lib  fd9fd39fc7ec9cd3
===========================  ================

The writers' own header comments, which name them and their version, are
replaced by the banner. None of the six files carries a date or a path.

Not checked
===========

``make check-views-repeat`` was not run on this layout. With the same
scripts on the layout of release 1.0 it built the abstract and all five
models a second time, minimum periods included, and found every file
identical. The abstract was not read into a chip-level router, so access to
its pins from outside and routes on the reserved tracks are unproven. The
models were compared without port exceptions, because the layout tool
leaves exceptions with ``-to`` out of a model (its warning says the model
may be too tight), which touches only the reset ports here. The shift
models were compared at the 130 MHz grade only. The minimum periods rest on
the worst path of each clock and do not replace the chip's own timing of
the block's ports, whose budgets they include. The SPEF files carry the
extraction date. The resolved SDCs name registers of this layout, so they
must be built again with every new layout. Separate make runs on one build
folder must not overlap, because they rewrite the same content stamp.
