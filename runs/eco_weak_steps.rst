=========================================================
Metal-only change: two weak steps before loss of lock
=========================================================

.. sectnum::

Change
======

Release 1.3 holds a tracking cell on its first step below THRESH and
returns it to search only on a second consecutive one (specification,
section Metal revision). The RTL change is eco/rtl.patch on the decision
unit: one weak flag per cell on the gated clock of the cell's position
registers, a copy of the run cell's flag taken at step start on the step
broadcast clock, and a hold term from the decision's lock, the step's
tracking bit and the step's copy of the flag. make applies it to a copy of
rtl/ in build/eco/src, with the revised model and testbench (eco/model.patch,
eco/tb.patch), and synthesizes the copy on its own with release 1.2's
settings (``make eco-synth``). The layout change is the stage ``make
eco-layout`` (flow/sync_refiner/eco.tcl with the gate list eco/weak_steps.tcl)
on release 1.2's final database, which make rebuilds with the unchanged
flow and checks against eco/release_1_2.sha256 (final DEF, SHA-256
4b37d1f27ec27c01) before the change.

Netlists
========

The revised netlist differs from release 1.2's by unit as the table below
gives (cells after synthesis). The decision unit gains 18 cells, four of
them the new registers. The other units move by a few cells because the
whole block is mapped again, and none of their logic changed.

=================  ===========  =========
Unit               Release 1.2  Revision
=================  ===========  =========
decision_unit      4,043        4,061
correlator_lane    26,607       26,550
bank_array         5,197        5,201
gold_generator     3,617        3,618
ring_node          2,845        2,850
ramp_generator     1,959        1,962
capture_writer     1,832        1,840
config_sync        1,434        1,437
result_stream      1,066        1,069
gold_common, top   416          439
total              49,016       49,027
=================  ===========  =========

The released decision unit was read before the mapping was fixed. Neither
select stays a single net:

* The restart select (``judge_lock`` low) is merged with the run cell's
  decode. The inverted lock (``net9726``) enters ``_3561_`` and ``_3562_``
  (AND2 with the run-cell decode, selecting cell 0's and cell 2's configured
  centre and spacing) and ``_3569_``, and ``_5016_`` builds the search
  branch's vote hold from it.
* The vote update and the timing-centre keep share one NAND3 (``_3608_``:
  lock, tracking, vote not at 0 or 31), whose output is inverted twice, once
  for the vote (``rebuffer6897``, net ``net6889``) and once for the timing
  centre (``_3609_``). The frequency step comes from the XNOR of
  ``judge_column_f`` (``_0761_``) in ``_3578_`` (centre kept) and ``_3580_``
  (centre taken). Spacing, level and tracking keep use ``_3576_`` (lock and
  tracking) and ``_4943_``.

So the hold cannot be one gate on one select. The mapping instead makes a
hold look like a locked tracking step to the restart and keep logic (lock
seen as 1 there) while the three tracking updates are turned off where they
enter: the timing centre keep is forced on, the column is seen as inner for
the frequency step, and the search branch's vote hold is forced on. The
raw lock still reaches the record's lock bit and the cell's lock register,
so a held step reports lock 0. This takes 14 gates and the four flip-flops,
against the 12 to 15 gates of the plan.

Mapping
=======

Every function takes a spare of cluster ``r3c08`` or ``r3c09``, the two
next to the decision unit. The table below is the stage's mapping report
(build/eco/final/mapping.rpt): the spare, the farthest pin that it drives,
and the worst setup slack through its output at 130 MHz with the stage's
own estimate of the wires (sign-off's figures are in section Timing).

=================  =================  =======  ================  ========  ========
Function           Spare              Cluster  Cell              Reach um  Slack ns
=================  =================  =======  ================  ========  ========
lock_or_hold       spare_r3c08_oai0   r3c08    sg13g2_o21ai_1    104.8     1.292
lock_or_hold_n     spare_r3c08_inv0   r3c08    sg13g2_inv_1      48.4      1.292
hold_n             spare_r3c08_nand0  r3c08    sg13g2_nand2_1    200.2     2.314
hold               spare_r3c08_inv1   r3c08    sg13g2_inv_1      193.2     2.314
weak_next0         spare_r3c08_nor0   r3c08    sg13g2_nor2_1     11.7      4.640
weak_next1         spare_r3c08_nor1   r3c08    sg13g2_nor2_1     15.1      2.727
weak_next2         spare_r3c09_nor0   r3c09    sg13g2_nor2_1     11.7      4.154
prep_weak_low      spare_r3c08_mux0   r3c08    sg13g2_mux2_1     196.3     5.619
prep_weak          spare_r3c09_mux0   r3c09    sg13g2_mux2_1     8.3       5.619
centre_keep_n      spare_r3c09_nor1   r3c09    sg13g2_nor2_1     119.0     2.354
column_inner       spare_r3c09_xor0   r3c09    sg13g2_xor2_1     3.1       3.844
column_outer       spare_r3c09_aoi0   r3c09    sg13g2_a21oi_1    99.7      2.314
vote_step_n        spare_r3c09_inv0   r3c09    sg13g2_inv_1      7.4       3.600
vote_step_or_hold  spare_r3c09_nand0  r3c09    sg13g2_nand2_1    131.0     3.134
weak_flag0         spare_r3c08_dff0   r3c08    sg13g2_sdfrbpq_1  167.2     5.855
weak_flag1         spare_r3c08_dff1   r3c08    sg13g2_sdfrbpq_1  146.5     5.838
weak_flag2         spare_r3c09_dff0   r3c09    sg13g2_sdfrbpq_1  17.4      6.443
step_weak          spare_r3c09_dff1   r3c09    sg13g2_sdfrbpq_1  329.8     1.292
=================  =================  =======  ================  ========  ========

The fifth NOR2 is the AOI21 with both AND inputs on one net. The two
multiplexers select by the inverted ``prep_cell`` bits (``_0389_``,
``_0708_``), with their data inputs swapped. A first mapping took
``prep_cell[1]`` itself: its 306 um of new wire to ``r3c09`` slowed the
register into the prepared-cell selects and cost 26 ps at the block's worst
path (``prep_cell[1]`` to ``half_fh3[15]``, +1.345 ns at 115 MHz); from the
inverter, whose paths had 1.28 ns of slack at 130 MHz, the block is back at
release 1.2's +1.372 ns.

Each flag flip-flop takes the nearest leaf of its cell's position clock,
and the step's copy a leaf of the step clock, each with fewer than eight
sinks, and the reset and scan enable nets of neighbouring registers under
the same clock gate. Each is stitched into a different clk chain shorter
than the longest, at the point of least detour over the four together:
weak_flag0 into chain 2 (322 um), weak_flag1 into chain 5 (263 um),
weak_flag2 into chain 4 (8 um) and step_weak into chain 1 (605 um). The
stage writes the revised chain report (build/eco/final/scan_chains.rpt):
chain 0 holds 1,318 registers and chains 1 to 6 1,319, so the longest
chain and the shift check's 11,192 compared bits are unchanged.

Routing and masks
=================

Only the 57 nets whose pins changed lost their wires and were routed
again, with every other net held as special: 18 new nets, 15 nets of
release 1.2 that the change reads or whose loads it moved, four clock
leaves, four reset nets, four scan enable nets, four scan data nets and
the eight tie nets that gave up inputs. The router ended with 0
violations and no antenna fault. Sign-off's frozen check against release
1.2's final DEF finds the base layers, pins, ports and outline unchanged,
with cells added, removed, resized and moved all 0 and nets_rerouted 57.
The clock trunk lengths of the rule report are release 1.2's to the
micrometre (76,535 um on Metal4, 85,248 um on Metal5).

The layer comparison of the two GDS (``make eco-compare-gds``) gives:

::

  Changed masks: Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
  Same area, other shapes: Metal1
  PASS  base layers  11 identical: 235/4, Activ, Cont, DigiBnd, GatPoly, NWell, Recog, SRAM, TEXT, pSD, prBoundary
  PASS  top layers   4 identical: TopMetal1, TopVia1

Metal1 holds 48 changed shapes of the same drawn area, the landing shapes
of new Via1 cuts inside the cell pins, so its mask does not change. Its
bad cases fail as required (a copy with one cell moved by 3 um: FAIL on
Activ, GatPoly, Cont, pSD, NWell and prBoundary; a copy with one Metal2
shape added passes with Metal2 as the only changed mask).

Hold on the new paths needed no spare buffer: the thinnest hold at the
fast corner of any path into a new or rewired scan input is +0.131 ns
(weak_flag2 into ``gen_set[1].held[130]``), and every other touched
endpoint keeps at least +0.286 ns.

Verification
============

The revised testbench keeps every run of release 1.2's and adds
``test=weak`` (13 directed cases, all hit), with ``test=weak_hold`` and
``test=weak_idle`` for netlist runs. The patch of the model and scoreboard
changes the loss-of-lock rule and adds the stimulus and record history that
the cases need; its diffstat:

::

  model/sync_refiner_model_pkg.sv     |  12 ++-
  tb/sync_refiner_scoreboard_pkg.sv   |  51 ++++-
  tb/sync_refiner_tb.sv               | 537 +++++++++++++++++++++

Release 1.2's bench on the revised RTL fails only in ``test=overrun``,
whose weak-signal tail is the one place where it sends a tracking step
below THRESH. The revised bench on release 1.2's RTL fails ``test=weak``
with 51 errors, and ``make eco-gate-weak-bad`` fails the weak-step cases on
release 1.2's netlist.

Sign-off of the revision ran in this build folder at commit f24ac6d with
its layout, before the documents were written: ``signoff run
signoff/sync_refiner_eco.toml --record`` and the same for
signoff/sync_refiner_eco_130.toml, side by side with ``-j 6`` each. Both
ended ``SIGNOFF PASS`` with 31 checks passed (not applicable: levels,
faults, record). Lines of the 130 MHz run, with item texts from its
report where the line gives only a count:

::

  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  frozen       4 of 4 items passed, 232 s
  PASS  equiv        6 of 6 items passed, 329 s
  PASS  bench        15 of 15 items passed, 374 s
  PASS  coverage     3 of 3 items passed, 556 s
          lines 99.932 % (at least 90), 1465 of 1466 covered
          branches 99.211 % (at least 90), 629 of 634 covered
  PASS  rtl          7 of 7 items passed, 642 s
          registers 9912 of 10114 registers' next states proved equal to the RTL
          random 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  lvs          10 of 10 items passed, 1040 s
  PASS  gatesim      22 of 22 items passed, 1947 s
  PASS  mutants      2 of 2 items passed, 2408 s
          all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
          control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  PASS  drc          3 of 3 items passed, 2865 s
  PASS  goals        14 of 14 items passed, 0 s
          note: nets_rerouted = 57, with no bound
  SIGNOFF PASS sync_refiner_eco_130: 31 passed; not applicable: levels, faults, record

The frozen items (base_layers, pins, ports, outline) each read 0 changes,
and the goals hold cells added, removed, resized and moved at 0. equiv
proves the revised layout against the revised netlist. The rtl check's 202
open points are multiplier bits, as in release 1.2.

No drawn mutant fell in the new logic. Eight mutants of the new logic made
by hand in scratch copies (the hold without the flag, without the tracking
bit, with the prepared cell's tracking bit or flag, a hold that clears
tracking, a flag never set, never cleared, and on the free-running clk)
each failed ``test=weak`` in the simulator; they are not kept in the
project.

The own checks of the revision (``make eco-own-checks``) passed: the scan
shift of the revised netlist with the revised chain report compared 11,192
bits with none wrong; the four-state reset run of the revised netlist found
all 144 spare flip-flops of the placement stage's list at 0, the four in use
among them; ``test=weak_hold`` and ``test=weak_idle`` passed on the revised
layout's netlist (27 s and 5 s); the clock check passed at every corner
with 9,241 clk sinks, four more than release 1.2; the current density at
the 130 MHz currents is within the kit's limits, worst ratio 0.120 on
Metal1. The rule report of the revised layout is clean (padding 8,466 of
8,466, no trunk below Metal4, 0 of 48,277 Metal5 shapes on reserved
tracks). The placed-design spare check with the spares in use passes
(18 of 18 in use driven off the ties and loaded, 3,047 idle inputs on their
own ties, 4 flip-flops in use with no fault), and its two bad lists fail
(a spare in use left out: FAIL spare inputs tied and spare outputs open; an
idle spare listed as in use: FAIL spares in use).

Timing
======

Release 1.2's figures come from its sign-off runs of parasitics and slack
in the same build folder, the revision's from the runs above. The table
below (``scripts/compare_signoff.py``) gives the thinnest setup, hold and
removal of each grade, mode and corner.

=======  =======  =====  =======  ===========  ==========  ===========
Grade    Check    Mode   Corner   Before (ns)  After (ns)  Change (ps)
=======  =======  =====  =======  ===========  ==========  ===========
115 MHz  setup    func   slow     +1.372       +1.372      +0.0
115 MHz  setup    func   typical  +2.577       +2.578      +0.5
115 MHz  setup    func   fast     +3.141       +3.141      +0.3
115 MHz  setup    shift  slow     +7.660       +7.660      +0.0
115 MHz  setup    shift  typical  +8.091       +8.091      +0.0
115 MHz  setup    shift  fast     +8.314       +8.314      +0.0
115 MHz  hold     func   slow     +0.285       +0.287      +1.7
115 MHz  hold     func   typical  +0.144       +0.145      +1.1
115 MHz  hold     func   fast     +0.073       +0.073      +0.6
115 MHz  hold     shift  slow     +0.285       +0.287      +1.7
115 MHz  hold     shift  typical  +0.144       +0.145      +1.1
115 MHz  hold     shift  fast     +0.073       +0.073      +0.6
115 MHz  removal  func   slow     +0.724       +0.723      -1.2
115 MHz  removal  func   typical  +0.404       +0.404      -0.8
115 MHz  removal  func   fast     +0.240       +0.239      -0.5
115 MHz  removal  shift  slow     +0.353       +0.353      +0.0
115 MHz  removal  shift  typical  +0.205       +0.205      +0.0
115 MHz  removal  shift  fast     +0.129       +0.129      +0.0
130 MHz  setup    func   slow     +0.369       +0.369      -0.0
130 MHz  setup    func   typical  +1.574       +1.575      +0.5
130 MHz  setup    func   fast     +2.138       +2.138      +0.3
130 MHz  setup    shift  slow     +6.657       +6.657      +0.0
130 MHz  setup    shift  typical  +7.088       +7.088      +0.0
130 MHz  setup    shift  fast     +7.311       +7.311      +0.0
130 MHz  hold     func   slow     +0.285       +0.287      +1.7
130 MHz  hold     func   typical  +0.144       +0.145      +1.1
130 MHz  hold     func   fast     +0.073       +0.073      +0.6
130 MHz  hold     shift  slow     +0.285       +0.287      +1.7
130 MHz  hold     shift  typical  +0.144       +0.145      +1.1
130 MHz  hold     shift  fast     +0.073       +0.073      +0.6
130 MHz  removal  func   slow     +0.724       +0.723      -1.2
130 MHz  removal  func   typical  +0.404       +0.404      -0.8
130 MHz  removal  func   fast     +0.240       +0.239      -0.5
130 MHz  removal  shift  slow     +0.353       +0.353      +0.0
130 MHz  removal  shift  typical  +0.205       +0.205      +0.0
130 MHz  removal  shift  fast     +0.129       +0.129      +0.0
=======  =======  =====  =======  ===========  ==========  ===========

The clock check (``make check-clocks`` on each layout) gives the
insertion delay and skew per corner in the table below.

=======  ==================================  ==================================
Corner   Release 1.2, clk min / max / skew   Revision, clk min / max / skew
=======  ==================================  ==================================
slow     1.171 / 1.618 / 0.447 ns            1.172 / 1.618 / 0.446 ns
typical  0.763 / 1.055 / 0.292 ns            0.763 / 1.055 / 0.292 ns
fast     0.524 / 0.723 / 0.199 ns            0.524 / 0.723 / 0.199 ns
=======  ==================================  ==================================

Power at the workload is 51.17 mW at 115 MHz and 57.76 mW at 130 MHz in
both releases, and the static drop is 0.040% on ``VDD`` and 0.047% on
``VSS`` at 115 MHz, 0.045% and 0.053% at 130 MHz, also in both.

The endpoints that the change touches are given in the table below
(``make eco-endpoints`` on each release's sign-off parasitics), by register
group. Release 1.2's half was made once the loads to be moved were known
and before the spares were chosen, and it showed at least +1.845 ns of
setup at 130 MHz on every touched endpoint, room for a spare gate at the
distance of either cluster. The table gives the worst setup at the slow
corner in each grade and the worst hold at the fast corner. A hyphen marks
an endpoint that release 1.2 did not have in that role: the new registers'
own inputs, and the scan inputs of the chain registers that now follow a
new register.

=======================  =====  ================  ======  ================  ======  ================  ======
Endpoints                Count  Setup 115 before  after   Setup 130 before  after   Hold fast before  after
=======================  =====  ================  ======  ================  ======  ================  ======
gen_lane[].cand_jump[]   1      -                 +7.486  -                 +6.483  -                 +0.134
gen_lane[].cand_tau[]    1      -                 +7.097  -                 +6.094  -                 +0.238
weak_flag0 (new)         2      -                 +5.595  -                 +4.592  -                 +0.201
weak_flag1 (new)         2      -                 +3.676  -                 +2.673  -                 +0.165
weak_flag2 (new)         2      -                 +4.920  -                 +3.917  -                 +0.146
step_weak (new)          2      -                 +6.655  -                 +5.652  -                 +0.217
u_config_sync.cfg_set[]  1      -                 +7.448  -                 +6.445  -                 +0.188
gen_cell[].fc[]          48     +2.926            +2.814  +1.923            +1.811  +0.331            +0.330
gen_cell[].fh[]          48     +2.878            +2.550  +1.875            +1.547  +0.305            +0.307
gen_cell[].level[]       9      +4.462            +4.199  +3.459            +3.196  +0.328            +0.322
gen_cell[].tc[]          48     +2.931            +2.764  +1.928            +1.761  +0.316            +0.312
gen_cell[].th[]          48     +2.848            +2.502  +1.845            +1.499  +0.299            +0.299
gen_cell[].tracking      3      +4.471            +4.209  +3.468            +3.206  +0.318            +0.308
gen_cell[].vote[]        15     +2.986            +2.874  +1.983            +1.871  +0.336            +0.337
gen_set[].held[]         1      -                 +7.615  -                 +6.612  -                 +0.131
record_data[]            38     +3.214            +2.849  +2.211            +1.846  +0.284            +0.286
=======================  =====  ================  ======  ================  ======  ================  ======

The position registers and the record lose up to 0.35 ns of setup, on the
paths from the step's copy of the flag through the hold logic, and keep at
least +1.499 ns at 130 MHz. The block's worst paths are release 1.2's.

Release 1.3
===========

Release 1.3 is commit 1feb00b. The repository was cloned afresh at that
commit, with an empty build folder, and three commands were run in it:

::

   make signoff SIGNOFF_FLAGS=--record PNR_THREADS=4 SIGNOFF_THREADS=7
   signoff run signoff/sync_refiner_eco.toml --release --out build/signoff/release_eco -j 4
   signoff run signoff/sync_refiner_eco_130.toml --release --out build/signoff/release_eco_130 -j 4

``make signoff`` synthesized release 1.2's RTL, rebuilt its layout to the
final DEF and GDS and found the DEF equal to the released checksum, patched
and synthesized the revised RTL, made the layout change (its DEF byte for
byte the one of section Mapping), streamed the revised GDS, built the
revision's views, ran the rule report, the picture, the layer comparison
and the spare check with their bad cases and the weak-step cases on
release 1.2's netlist as the failing case, then the sign-off command with
``--record`` for each revision configuration, one after the other, the own
checks of the revision and the touched-endpoint report. It took 108
minutes of wall time, on a machine that also ran the two release runs and
a CI run for part of that time, and ended with both verdicts below. Every
own check passed (scan shift 11,192 bits with none wrong, four-state reset
144 of 144 spare flip-flops at 0, weak-step cases on the revised netlist,
clock check at three corners, current density), and the record was renewed
with the committed figures, so the checkout stayed clean. The touched
endpoints' report equals the one in section Timing.

::

  SIGNOFF PASS sync_refiner_eco: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS sync_refiner_eco_130: 31 passed; not applicable: levels, faults, record

The release runs were started on the clone's build once the revision's
views were built, while the ``--record`` runs were going, and ended:

::

  SIGNOFF PASS sync_refiner_eco: 32 passed; not applicable: levels, faults
  SIGNOFF PASS sync_refiner_eco_130: 32 passed; not applicable: levels, faults

signoff/pending is empty. The summary lines of all three runs are in
runs/excerpts/signoff_release_1feb00b.txt. ``bash .ci/run`` in a fresh
clone of commit 1feb00b, with an empty home folder and ``CI_THREADS=4``,
passed in 28 minutes 25 seconds while the release runs shared the machine;
the revised bench's runs, coverage and mutants took 12 of those minutes,
beside release 1.2's 13, so CI stays near 20 minutes only on an idle
machine.

Release 1.2's configurations, whose shared part moved to
signoff/sync_refiner_common.toml and whose spare check and spare view
gained the optional use list, were run in full again on the main build
after the release (commit 9d6cef9, ``signoff run`` of each without
``--record``) and ended ``SIGNOFF PASS sync_refiner: 31 passed`` and
``SIGNOFF PASS sync_refiner_130: 31 passed`` (not applicable: frozen,
levels, faults), the record check among the passed.

Not checked or still open
=========================

* The three spare flip-flops' neighbours in chains 1, 2 and 5 are up to
  605 um away, because those chains do not pass the decision unit; the scan
  paths meet setup with over 6 ns and hold with +0.131 ns at least.
* Eight tie cells of ``r3c08`` and ``r3c09`` lost loads; two of them
  (``spare_r3c08_tie0``, ``spare_r3c09_tie0``) now drive nothing and keep an
  empty net.
* The change was checked by the revised bench, sign-off's equiv and rtl
  checks and the gate-level cases. The hand-made mutants of the new logic
  above were run once and are not part of the project.
* Release 1.2's scoreboard keeps a flaw that the revised bench does not
  mend, since its patch may change only the loss-of-lock rule. In
  Verilator, which sign-off uses, a change to one queue of an array of
  three queues (``fresh_time``) through an index that is not a constant
  acts on an empty temporary that is copied over the element, in a class
  method and in a module function alike. After each new burst a cell's
  queue therefore holds only that burst's cycle, and every ``pop_front``
  returns 0 and empties it. The check of a tracking step without a new
  burst can then fail a legal step, when its cell had two fresh bursts
  since its last step, but it never passes a step that the full queue
  fails. The team's simulator keeps every element in both of its builds.
  The measurement and the mend of release 2.0's scoreboard (commit
  b7762c9) are recorded in runs/scoreboard.rst.
* Carried over from release 1.2: three mutant survivors not proved equal,
  the rtl check's multiplier bits on random runs, IR with an ideal feed,
  metal density, SRAMs as black boxes in DRC and LVS, the SRAM's -55 C view
  at the fast corner, the abstract checked by script only.
