=================================================
Hand-off views of the final sync_refiner layout
=================================================

.. sectnum::

Run
===

The views were built by ``make views PNR_THREADS=4`` into the default
build/views from the final layout in build/final. That layout carries the
1,719 spare cells of the floorplan document (section Spare cells), placed by
the layout flow of commit 017e173, which is unchanged up to commit 58b47ab.
Like the layout before it, it is closed at 7.692 ns, and sign-off judges it
for both speed grades. The build ran one step at a time with four threads a
session and took 13 min 41 s of wall time, from the content stamp to the
last comparison report. ``make views-commit`` then copied the abstract, the
five models and the spare-cell list into views/, where commit 58b47ab holds
them.

The bad cases ran afterwards at commit 10c44a1, which changes only
documents after 58b47ab, with local changes to run records alone. ``make
check-abstract-bad check-sdc-bad check-model-period-bad
check-spares-view-bad PNR_THREADS=4`` was given a ``VIEWS_DIR`` that held a
copy of build/views, so that build/views stayed as the build left it. The
copy's content stamp equalled the build's, so no view was made again, and
the four targets took 32 s.

These views replace those of commit 70a6243, which were built from the
layout of release 1.1 without spare cells. Every figure below comes from
the files of this run in build/views, unless a sign-off run is named.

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
sync_refiner.gds               83,307,300    copy of the merged stream in build/final
sync_refiner.lef               118,615       abstract
sync_refiner.v                 17,939,593    final netlist
sync_refiner_supply.v          22,919,968    final netlist with supply ports
sync_refiner_slow.spef         68,209,341    parasitics, capacitance times 1.12
sync_refiner_typical.spef      68,222,607    parasitics at nominal
sync_refiner_fast.spef         68,246,109    parasitics, capacitance times 0.88
sync_refiner_slow.lib          500,250       model, mode func, 1.08 V and 125 C
sync_refiner_typical.lib       500,372       model, mode func, 1.20 V and 25 C
sync_refiner_fast.lib          498,391       model, mode func, 1.32 V and -40 C
sync_refiner_shift_slow.lib    514,340       model, mode shift, 1.08 V and 125 C
sync_refiner_shift_fast.lib    512,462       model, mode shift, 1.32 V and -40 C
sync_refiner_func_115.sdc      38,056        resolved constraints, func at 8.695 ns
sync_refiner_func_130.sdc      38,056        resolved constraints, func at 7.692 ns
sync_refiner_shift_115.sdc     35,983        resolved constraints, shift, 115 MHz bounds
sync_refiner_shift_130.sdc     35,983        resolved constraints, shift, 130 MHz bounds
sync_refiner_spares.txt        140,617       spare-cell list, 1,719 cells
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
metal that reached into a channel would stay obstructed there. Of 48,261
Metal5 shapes none does, and the abstract log reads::

    reserved channels: 928, half width 0.31 um, 48261 Metal5 shapes, 0 of them within a channel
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
holds them at 0.

Clock insertion delay
---------------------

The models carry each clock's insertion delay as a min_clock_tree_path and
a max_clock_tree_path arc, each with a rising and a falling table against
the slew at the clock port. The first entries of the tables, at zero slew,
are given in the table below in ns.

=======  ========  ========  ========  ========  ========
Corner   Clock     Rise min  Rise max  Fall min  Fall max
=======  ========  ========  ========  ========  ========
slow     clk       1.1942    1.6586    1.1577    1.5989
slow     ring_clk  1.1997    1.2250    1.1075    1.1894
typical  clk       0.7741    1.0834    0.7575    1.0469
typical  ring_clk  0.7629    0.7935    0.7182    0.7754
fast     clk       0.5356    0.7517    0.5237    0.7321
fast     ring_clk  0.5137    0.5483    0.4867    0.5324
=======  ========  ========  ========  ========  ========

The block's registers and SRAMs take the rising edge, so a chip balances its
tree against the rising arcs. The record of the previous views gave clk at
slow as 1.213 to 1.797 ns, the earliest and latest over both edges, which
set the falling arc's minimum beside the rising arc's maximum. On those
models the rising arcs ran from 1.298 to 1.797 ns and the falling arcs from
1.213 to 1.736 ns.

That record also left the models unreconciled with the own clock check,
which read 1.370 to 1.869 ns for clk at slow on the same layout. The run
record "Clock insertion delay of the models against the clock check"
(runs/clock_latency_models.rst) timed both on the layout of release 1.1
with sign-off's parasitics. Under the model writer's conditions, an ideal
edge at the port and no derates, flat timing matched every arc of those
models to 0.5 ps. The clock check reads the constraints' driving cell
(sg13g2_buf_4) on the clock port, which made every clk sink later by the
same amount, 0.073 ns at slow, 0.042 ns at typical and 0.024 ns at fast.
The models therefore match flat timing under their own conditions, and the
chip adds the delay of its own driver. That record is now
generated by ``make latency-table`` (scripts/latency_table.tcl) on this
layout, from the parasitics of its sign-off run and these models. Its
section Arrival by sink group gives, at each corner, the arrivals of the
nine SRAM clock pins and of the gated and ungated registers under both
sets of conditions. On this layout the clock check lies above the models
by the same amount at every clk sink, 0.093 ns at slow, 0.052 ns at
typical and 0.029 ns at fast, and at every ring_clk sink by 0.065, 0.038
and 0.022 ns. Its section Figures in the models matches each arc of these
models with flat timing under the writer's conditions to 1.1 ps.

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

The figures of the functional models are given in the table below, beside
the figure written into the previous views. Both grades gave the same flat
figure to 1e-6 ns. The register-to-register figure of the same timing is
given for reference.

=======  ========  ===========  ============  ===========  ==============  ============
Corner   Clock     Writer (ns)  Flat, both    Written      Register paths  Written at
                                grades (ns)   (ns)         (ns)            70a6243 (ns)
=======  ========  ===========  ============  ===========  ==============  ============
slow     clk       6.9231       7.3234        7.324        7.3234          7.344
slow     ring_clk  7.5047       23.0623       23.063       7.9322          23.265
typical  clk       4.4438       6.1178        6.118        4.6735          6.166
typical  ring_clk  4.6284       21.9628       21.963       4.8887          22.078
fast     clk       2.9668       5.5544        5.555        3.1198          5.598
fast     ring_clk  2.9921       21.3349       21.335       3.1585          21.407
=======  ========  ===========  ============  ===========  ==============  ============

At slow, clk is bound by the read of bank 0 (A_DOUT[2] to read_data[2]),
whose slack at 7.692 ns is +0.3686 ns on the views' parasitics. The 130 MHz
sign-off run gave the same path and +0.3686 ns as its worst setup slack.
At typical and fast, the 4.3 ns budget of res_tready sets the clk figure
(at res_tdata[25]), and the 20 ns budget of ring_in_data[1] sets the
ring_clk figure at every corner. Those ports' checks count because their
budgets are fixed in nanoseconds. The slow clk figure therefore lies
0.369 ns under the 130 MHz period, 0.020 ns lower than on the previous
views. The writer's own figure at slow, 6.923 ns, lies 0.400 ns under the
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

=======  ========  ===========  ============  ===========  ==============  ============
Corner   Clock     Writer (ns)  Flat, both    Written      Register paths  Written at
                                grades (ns)   (ns)         (ns)            70a6243 (ns)
=======  ========  ===========  ============  ===========  ==============  ============
slow     clk       6.9231       19.0052       19.006       7.3234          17.111
slow     ring_clk  7.5048       14.7576       14.758       7.9324          14.995
fast     clk       2.9668       13.7359       13.736       3.1198          13.029
fast     ring_clk  2.9921       11.9718       11.972       3.1585          12.105
=======  ========  ===========  ============  ===========  ==============  ============

In shift, every input has a 10 ns budget, and rst_n sets both clocks'
figures. The clk figure comes from the recovery check of a bank read
register (bank 8, read_data[3]), and the ring_clk figure from the data
input of the synchronizer in u_config_sync that takes the clk domain's
reset into the ring domain. On the previous views scan_en set the ring_clk
figure. The clk figure at slow rose by 1.895 ns with this layout, and the
reset path behind it was not examined. Every figure lies far under the
40 ns shift period.

Parasitics
----------

The sign-off timing runs extract the layout once with the kit's
IHP_rcx_patterns.rules at nominal and scale the capacitance by 1.12 (slow)
and 0.88 (fast) through the C_UNIT of their SPEF, with resistance unchanged.
views_parasitics.tcl extracts with the same rules and applies the same
factors with ``adjust_rc``. The totals of the 60,463 nets in each SPEF,
summed from their D_NET lines after the run, are 578.654, 516.656 and
454.657 pF at slow, typical and fast. They equal the wire capacitance of
sign-off's parasitics check in the runs of both configurations on this
layout to the last digit given.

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
given in the table below, beside those of the sign-off runs of this layout
and these views (``make signoff-run SIGNOFF_FLAGS=--record``, started at
commit 58b47ab), with signoff/sync_refiner.toml at 115 MHz and
signoff/sync_refiner_130.toml at 130 MHz.

=====  =====  ======  ===========================  ====================
Mode   Grade  Corner  Setup / hold, written (ns)   Sign-off (ns)
=====  =====  ======  ===========================  ====================
func   115    slow    +1.3716 / +0.2849            +1.3716 / +0.2849
func   115    fast    +3.1407 / +0.0726            +3.1406 / +0.0726
func   130    slow    +0.3686 / +0.2849            +0.3686 / +0.2849
func   130    fast    +2.1377 / +0.0726            +2.1376 / +0.0726
shift  115    slow    +7.6597 / +0.2849            +7.6597 / +0.2849
shift  115    fast    +8.3139 / +0.0726            +8.3139 / +0.0726
shift  130    slow    +6.6567 / +0.2849            +6.6567 / +0.2849
shift  130    fast    +7.3109 / +0.0726            +7.3109 / +0.0726
=====  =====  ======  ===========================  ====================

Sign-off reads each corner in a session of its own, so its reference pins
can differ. The two sets of figures differ by 0.1 ps at most, in the fast
setup of func. In shift, the thinnest hold is now the same register path as
in func, and the removal at ring_rst_n, which set the shift hold figure of
the previous views (+0.1355 ns at slow, +0.0373 ns at fast), has +0.3527 ns
at slow and +0.1292 ns at fast in sign-off's slack check.

Spare-cell list
---------------

views_spares.tcl reads the final DEF and looks up every spare of the spare
plan by name. The plan is built from the mix and grid of setup.tcl and the
layout's own banks (``spare_plan`` in flow/lib.tcl), not read from the
placement stage's list, so the view is proved against the layout alone.
The script lists every planned spare that the layout lacks and then
stops. It also stops when a spare has another cell than planned or is not
placed, or when the layout holds more or fewer ``spare_*`` cells than the
plan. It then writes one line per spare, sorted by instance, with the
columns given in the table below.

=============  ================================================================
Column         Content
=============  ================================================================
instance       ``spare_<cluster>_<role><n>``, as placed
cell           the cell, such as ``sg13g2_nand2_1`` or ``sg13g2_sdfrbpq_1``
x_um, y_um     lower-left corner of the cell in um
orientation    as in LEF, ``R0`` (832 cells) or ``MX`` (887)
cluster        the cluster (``r0c00`` to ``r5c10``, ``cn0`` to ``cn2``, ``cs4``
               to ``cs6``) or bank group (``bank0g0`` to ``bank8g10``)
=============  ================================================================

The run listed every spare of the plan, 1,719 cells in 171 clusters and
groups, which are 72 clusters of 17 cells and 99 bank groups of 5. The log
reads::

    spares: 1719 cells in 171 clusters written to /work/main/build/views/sync_refiner_spares.txt

The list is committed with the abstract and the models, and the sign-off
command's ``[[rebuilt]]`` entry compares it with the one that ``make views``
has just built (section Committed views). ``make check-spares-view-bad`` is
its bad case.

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
to 0.8 ps above the flat figure. The two periods gave the same port tables
apart from 0.1 ps of rounding at 10 port checks. The results at 130 MHz are
given in the table below, with the number of port checks and of those over
1%, the port of the largest difference, its share of the flat figure and
the largest share at any port.

=======  =====  ======================  ======  ====  ============================  =======  =====  =======
Corner   Mode   Check                   Checks  >1%   Largest difference            ns       %      Max %
=======  =====  ======================  ======  ====  ============================  =======  =====  =======
slow     func   setup at input          70      0     ring_in_data[1] (ring_clk)    +0.0012  0.09   0.25
slow     func   hold at input           70      1     ring_in_data[2] (ring_clk)    +0.0075  2.98   2.98
slow     func   clock to output, late   83      0     scan_out[5] (clk)             +0.0015  0.06   0.06
slow     func   clock to output, early  83      0     scan_out[5] (clk)             +0.0009  0.04   0.04
typical  func   setup at input          70      0     ring_in_data[2] (ring_clk)    +0.0016  0.23   0.78
typical  func   hold at input           70      1     ring_in_data[2] (ring_clk)    +0.0023  1.13   1.13
typical  func   clock to output, late   83      0     scan_out[2] (clk)             +0.0009  0.06   0.06
typical  func   clock to output, early  83      0     scan_out[0] (clk)             -0.0011  0.07   0.07
fast     func   setup at input          70      1     ring_in_data[1] (ring_clk)    +0.0033  0.76   2.59
fast     func   hold at input           70      0     ring_in_data[1] (ring_clk)    +0.0003  0.16   0.17
fast     func   clock to output, late   83      0     res_tvalid (clk)              +0.0010  0.10   0.10
fast     func   clock to output, early  83      0     scan_out[0] (clk)             -0.0007  0.07   0.07
slow     shift  setup at input          74      0     rst_n (clk)                   +0.0037  0.06   0.25
slow     shift  hold at input           74      1     ring_in_data[2] (ring_clk)    +0.0075  2.98   2.98
slow     shift  clock to output, late   83      0     scan_out[5] (clk)             +0.0015  0.06   0.06
slow     shift  clock to output, early  83      0     scan_out[5] (clk)             +0.0009  0.04   0.04
fast     shift  setup at input          74      1     ring_in_data[1] (ring_clk)    +0.0033  0.76   2.59
fast     shift  hold at input           74      1     rst_n (ring_clk)              -0.0012  0.22   1.10
fast     shift  clock to output, late   83      0     res_tvalid (clk)              +0.0010  0.10   0.10
fast     shift  clock to output, early  83      0     scan_out[0] (clk)             -0.0007  0.07   0.07
=======  =====  ======================  ======  ====  ============================  =======  =====  =======

Three functional checks lie over 1%, and the shift models mark the same
ports and one more. At slow and typical it is the hold of ring_in_data[2],
where the model is pessimistic by 7.5 ps (2.98% of 0.251 ns) and 2.3 ps
(1.13%). At fast it is the setup of ring_in_data[5], 2.1 ps pessimistic
(2.59% of 81.1 ps). The shift model at fast also marks the hold of scan_en
against ring_clk, where it is 0.2 ps optimistic (1.10% of 18.1 ps). The
cause of the ring_in_data differences was not found. On the previous views
the largest was 7.7 ps, at the hold of ring_in_data[0]. Elsewhere the
functional models are optimistic by 0.9 ps at most, in the early clock to
output of scan_out[5] at slow.

The other scan ports of the shift models lie within 0.40% (hold of scan_en
against ring_clk at slow). The shift models are optimistic at the reset
ports, by up to 5.5 ps in the hold of ring_rst_n against clk at slow
(0.50%) and 3.5 ps in its setup against ring_clk (0.14%).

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

Each bad case below ran on this run's views and layout, as the section Run
describes, and failed as it must.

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
read check failed.

``make check-model-period-bad`` copies the slow model with clk's minimum
period set back to the writer's nominal figure, as release 1.0 had it, and
runs the model side and the comparison on it. On this layout that figure is
6.9231 ns. compare_model.py exited with status 1 and reported::

    clk          115    8.6950    7.3234    6.9231   -0.4003  FAIL below flat timing
    clk          130    7.6920    7.3234    6.9231   -0.4003  FAIL below flat timing

``make check-spares-view-bad`` renames the planned spare
``spare_r2c05_nand0`` in a copy of the final DEF and writes the list from
that copy. The script stopped with a non-zero status, wrote no list and
reported::

    missing spare spare_r2c05_nand0 (sg13g2_nand2_1, cluster r2c05)
    FLOW FAIL: 1 of 1719 planned spares are missing from the layout

Committed views
===============

The abstract, the five models and the spare-cell list in views/ are byte
for byte those of this run. The sha256 of each, first 16 digits, is given
in the table below.

===========================  ================
File                         sha256
===========================  ================
sync_refiner.lef             ef4a261ffaa9862e
sync_refiner_slow.lib        a2acdd53f1f7d7d1
sync_refiner_typical.lib     7bf457864ce5ec50
sync_refiner_fast.lib        6f0df47b77a54527
sync_refiner_shift_slow.lib  03a0007820df6b41
sync_refiner_shift_fast.lib  f09f592c3480c873
sync_refiner_spares.txt      a87955defe8fc6b9
===========================  ================

The writers' own header comments, which name them and their version, are
replaced by the banner. None of the seven files carries a date or an
absolute path.

Sign-off's ``rebuilt`` check compares each committed file with the one in
build/views. It passed in both sign-off runs named in the section Resolved
constraints, 7 of 7 items each (1.3 s at 115 MHz, 1.0 s at 130 MHz). The
items of both runs read the same, as given in the table below.

===========================  ======  ===========================================================
Committed file               Result  Item text, both configurations
===========================  ======  ===========================================================
sync_refiner.lef             pass    equals build/views/sync_refiner.lef
sync_refiner_fast.lib        pass    0 entries differ from build/views/sync_refiner_fast.lib
sync_refiner_shift_fast.lib  pass    0 entries differ from build/views/sync_refiner_shift_fast.lib
sync_refiner_shift_slow.lib  pass    0 entries differ from build/views/sync_refiner_shift_slow.lib
sync_refiner_slow.lib        pass    0 entries differ from build/views/sync_refiner_slow.lib
sync_refiner_typical.lib     pass    0 entries differ from build/views/sync_refiner_typical.lib
sync_refiner_spares.txt      pass    equals build/views/sync_refiner_spares.txt
===========================  ======  ===========================================================

Both runs ended ``SIGNOFF PASS`` with 30 checks passed (not applicable:
frozen, levels, faults, record), and the own checks that followed passed.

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
the block's ports, whose budgets they include. The spare-cell list was checked against the spare plan and by sign-off's
comparison, not against a metal-only change. The SPEF files carry the
extraction date. The resolved SDCs name registers of this layout, so they
must be built again with every new layout. Separate make runs on one build
folder must not overlap, because they rewrite the same content stamp.
