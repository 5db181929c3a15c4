=============================================
Metal fix of the overrun hang, release 2.2
=============================================

.. sectnum::

Fault
=====

Release 2.0's decision unit, which both dies of release 2.1 carry, stops
until reset when a new burst, started while the next step is held, lands
on the cycle of the finishing step's last take or of its ``best_last``
(design review OR-1). ``pass_valid <= take && !overrun`` or ``judge_valid
<= best_last && !overrun`` then drops the step's decision, ``run_finishing``
never falls and ``start_step`` waits for it. The same unit reports a
prepared step with nothing running as an overrun (OR-3) and leaves
``step_queued`` set for a step abandoned in its first cycles (OR-2).

The fix is eco/rtl.patch on rtl/decision_unit.sv. ``pass_valid`` takes
``take`` and ``judge_valid`` takes ``best_last``, because a proof shows
that ``run_live`` is low whenever ``best_last`` is high and that a pass
taken in an abandon's cycle never reaches a decision
(``runs/overrun_proof.rst``). ``abandon`` becomes ``overrun && run_live``,
so only a step that has begun to read is abandoned and reported, and the
term that cleared a prepared cell's fresh flag on an overrun goes with it.
``step_queued`` is cleared when a running or prepared step loses its
banks. The selects of the overrun record's cell and lock stay as
released, since with the new ``abandon`` they always pick the run cell and
their gates stay in metal. A first version of the patch dropped them, and
sign-off's equiv and rtl checks failed on 44 record bits (run fix_try),
because the register's enable is a clock gate and the data pins differed
while it was off.

Netlists and mapping
====================

Each die's final netlist was read before any mapping. Neither holds a
``step_queued`` register, since it feeds only the lanes' assertion, so
OR-2 needs no metal. The gates are release 2.0's on both dies and only the
repair buffers differ:

* ``pass_valid``'s D comes from the NOR2 ``_3659_`` of the buffered overrun
  and ``_0118_`` (the inverse of ``take``). ``_0119_``, the output of the
  inverter ``_2850_``, carries ``take`` and enables the pass clock gate.
* ``judge_valid``'s D comes from the AND2 ``_3635_`` of the inverted
  overrun (``_0122_``) and ``best_last``.
* ``abandon`` is the OR2 ``_2947_`` of ``_0213_``, the AND2 of overrun and
  ``run_live`` that also drives ``step_abort``, the pass counter's clear
  and the run registers, and ``_0214_``, the NOR3 ``_2946_`` of the
  inverted overrun, ``run_finishing`` and the inverse of ``prep_live``.

Tying the overrun input of ``_3659_`` low would reroute the buffered
overrun net, which runs on Metal5, and the AND2's input needs a constant
one that no tie cell gives. Moving loads to ``_0213_`` would reroute two
nets on Metal5. The mapping below touches only nets on Metal1 to Metal4
in both releases. The mapping of each die is given in the table below.

==================  =============================================  =============================================
Function            Release 2.0's layout                           Compact derivative
==================  =============================================  =============================================
``pass_valid``      D from ``_0926_`` to ``_0119_`` (``take``)     the same
``judge_valid``     D from ``_0902_`` to ``best_last``             the same
``abandon``         ``_2946_``/C from ``_0120_`` to the output     ``_2946_``/C from ``net3369`` to the output
                    of spare_r3c06_inv1, whose input stays on      of spare_r4c06_inv1 on spare_r4c06_tie2,
                    spare_r3c06_tie2, 100.3 um away                61.7 um away
==================  =============================================  =============================================

The NOR3 with one input high gives 0, so ``abandon`` is ``_0213_``. The
spare inverter is the nearest idle one to the NOR3, and its tie cell is
listed in use with it. No spare flip-flop and no scan change is needed.

The slack of the 13 endpoints that the change touches was read from the
released sign-off runs before the change (``make eco-endpoints
ENDPOINTS_NAME=base``, runs full, full_130 and compact) and from the fix's
own runs after it (``ENDPOINTS_NAME=revision``). The worst of each group
is given in the table below.

.. include:: overrun_fix_endpoints.txt
   :literal:

Layout change
=============

``make eco-layout`` (``CONFIG=sync_refiner_compact`` for the derivative)
rebuilds the released final layout with the unchanged flow, checks its DEF
against flow/sync_refiner/release_2_0.sha256 or release_2_1_compact.sha256,
and runs flow/sync_refiner/eco.tcl with the die's gate list
(eco/overrun_2_0.tcl, eco/overrun_compact.tcl). The stage reconnects the
pins, destroys the wires of the six nets whose pins changed and routes
them again with every other net held, on Metal2 and Metal3 only. The
router reported 0 violations and the antenna check 0 nets on both dies.
No cell was added, removed, moved or resized, fill included.

``make eco-compare-gds`` compared each GDS with its release, layer by
layer. The masks that changed are given in the table below.

===========  ==============================================  ==============================================
Layer        Release 2.0's layout                            Compact derivative
===========  ==============================================  ==============================================
Metal2       changed, 81 items, 48.2 um2 of XOR              changed, 71 items, 26.5 um2
Metal3       changed, 60 items, 38.5 um2                     changed, 55 items, 45.5 um2
Metal4       changed, 6 items, 17.9 um2                      changed, 6 items, 21.4 um2
Via1 to 3    changed                                         changed
Metal1       same area, pin access redrawn                   same area, pin access redrawn
other        identical: every base layer, Via4, Metal5,      the same
             TopVia1, TopMetal1
===========  ==============================================  ==============================================

Metal4 and Via3 change only because ``_0119_`` and ``best_last`` each lost
one short Metal4 segment when they were rerouted. The stage reroutes a
net whole, so six masks are the fewest that these nets allow.

The changed layout of each die passed the rule report (7,965 and 7,975
padded cells, 0 um of trunk below Metal4, 0 shapes on reserved tracks),
the spare check with the use list (2 spares in use, driven and loaded,
every other spare tied and open) with both bad cases, the abstract check
(928 and 829 reserved tracks open) and the GDS comparison's bad cases.

Tests and proofs
================

The runs behind the fix are given in the table below.

======================================  ==================================================  =================================
Run                                     Result                                              Record
======================================  ==================================================  =================================
bench run ``test=overrun_sweep``        revised RTL passes at both periods, 3.4 s; release  eco/tb.patch and its
                                        2.0 stops at offset -8                              excerpt in runs/excerpts
faults, each of release 2.0's terms     caught at offsets -8, -6 and -4                     sign-off faults check
proof on the decision unit              4 properties proved by PDR, release 2.0 gives       runs/overrun_proof.rst
                                        both counterexamples
overrun probe, both simulators          rtl/ fails, revised unit passes every offset        runs/overrun_last_take.rst
port traces against release 2.0         20 of 22 equal, weak at both periods listed         tests/cases/output_traces/fix
watchdog of release 2.1's dies          quiet on the bench, fires on the hang               runs/watchdog.rst
======================================  ==================================================  =================================

The sweep covers first beats from R - 24, where the overrun meets the
step's last read, to R + 8, beyond the last take at R - 6. The port timing
that it needs was added to the specification (section Overrun timing).
Its first version was measured by the probe at one write bank and gave
the restart as F + 22. The sweep, which moves the write bank with every
burst, found restarts up to F + 29, because the bank array turns its
metadata ring by up to eight places, and the watchdog's late-start case
found F + 45 for a step prepared from idle and dropped before the bank
array answered. The specification now gives F + 30 and F + 45 with their
causes.

The reference model is unchanged, because the revised bench needed no
change of it. The scoreboard checks the content of each overrun record
against the model, and the sweep run itself checks when one may come.

The only port difference from release 2.0 is the listed change of the weak
run: at cycle 633,778 (8.695 ns) and 634,358 (7.692 ns) release 2.0 gives
an overrun record of a prepared step of cell 2 with no step running, and
the fix prepares the step again. Every later record of that run follows
the changed schedule and passes the bench.

Sign-off
========

``make eco-signoff-run SIGNOFF_FLAGS=--record``, and again with
``CONFIG=sync_refiner_compact``, ran the three configurations on the main
build with the inputs of commit 6959cd7 and wrote their rows of
runs/signoff.csv. Each ended ``SIGNOFF PASS`` with 32 passed, the faults
check included, and levels and record not applicable
(runs/excerpts/signoff_fix_6959cd7.txt). ``signoff run --release`` on the
same build then gave ``SIGNOFF PASS`` with 33 passed for each, with the
record compared, in 37 to 38 minutes side by side. The figures are given in the
table below, with release 2.0's and the derivative's released figures
beside them.

===============================  ====================  ====================  ====================
Figure                           fix (115 MHz)         fix_130               compact_fix
===============================  ====================  ====================  ====================
setup at slow, ``func``          +1.559 (+1.559) ns    +0.556 (+0.556) ns    +1.560 (+1.560) ns
hold at fast                     +0.059 (+0.059) ns    +0.059 (+0.059) ns    +0.085 (+0.085) ns
setup at slow, ``shift``         +7.521 ns             +6.518 ns             +7.660 ns
power, workload                  42.61 (42.61) mW      48.08 (48.08) mW      40.76 (40.76) mW
workload_ns                      992,457.089           879,287.905           992,457.089
static IR drop, VDD              0.051%                0.057%                0.052%
step overhead                    22 cycles             22 cycles             22 cycles
cells added, removed,            0, 0, 0, 0            0, 0, 0, 0            0, 0, 0, 0
resized, moved
nets rerouted                    6                     6                     6
mutants, all and control         96.7%, 90%            96.7%, 90%            96.7%, 90%
coverage, lines and branches     99.9%, 99.2%          99.9%, 99.2%          99.9%, 99.2%
bench time, twelve runs          24.4 s                27.1 s                34.6 s
===============================  ====================  ====================  ====================

The three survivors are release 2.0's (19 and 109, resets of
``cfg_apply`` and ``generation``, and 98 in lane 1's idle wait), none in
the changed logic. The own checks of each changed layout passed with their
bad cases: scan shift through the eight chains (11,192 bits, 0 wrong),
four-state reset of the changed netlist, the weak-step cases on it, clock
insertion and skew (1.715 and 0.451 ns at slow on release 2.0's layout,
1.576 and 0.448 ns on the derivative, as released), current density
(worst ratio 0.118 and 0.116) and the abstract check; on release 2.0's
layout also the abstract against release 1.3's and the port traces of the
revised RTL.

What failed or went unchecked
=============================

* The proof uses PDR. k-induction at depth 30 left the record property
  undecided, so the plan's k-induction was not the method that decided.
  The restart time, the record contents and OR-2 are outside the proof.
* The sweep reaches the restart bound F + 30 within one cycle (F + 29)
  and does not run the F + 45 case, which the watchdog's late-start case
  covers on the RTL only.
* The probe and the watchdog cases ran on RTL only, not on the netlists.
  The bench, with the sweep, runs on both changed netlists in sign-off's
  gatesim check.
* The fault patches are written against the revised decision unit as
  eco/rtl.patch makes it, so a later change of that patch must renew them.
* The release run of 2.2 from a clean checkout has
  not been made yet.
