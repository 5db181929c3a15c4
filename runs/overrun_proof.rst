=============================================
Proof of the overrun fix
=============================================

.. sectnum::

Model
=====

Release 2.0's decision unit clears ``pass_valid`` and ``judge_valid`` under
any ``overrun``. A burst that starts while the next step is held raises
``overrun`` after the running step's last read, and on the cycle of its
last take or of ``best_last`` the finishing step loses its decision. Then
``run_finishing`` stays high and no step starts again. The fix in the
change's patch writes ``pass_valid <= take`` and ``judge_valid <=
best_last``, limits ``abandon`` to ``overrun && run_live`` and clears
``step_queued`` on an abandon. The design review (MF-2, MF-8) asks for a
proof of the fix by induction, with release 2.0's counterexample on the
same model.

A bounded run from reset needs about 7,750 cycles to reach a last take,
so the model lets the Gold start and every slot of the read sequencer end
at a free input. The revised sources are taken from the change's own
patched copy (``make eco-sources``), and tests/formal/overrun/free_counts.patch
is applied to a copy in build/overrun_formal. The release copy is the same
with rtl/decision_unit.sv put back. rtl/ is not touched. The parts of the
model are given in the table below.

==========================  ===================================================
Part                        In the model
==========================  ===================================================
decision unit               whole, ``gold_end`` may end each cell's Gold
                            start in any cycle before the 800-cycle count does
bank array                  whole, ``slot_end`` may end a slot before its
                            144th element
ramp generator              whole, with its six-stage ``acc_delay`` and
                            ``ramp_ready`` from its own engine
SRAM macros                 stand-in of the mutant proofs, read data free
clock gates                 latch stand-in of the mutant proofs, turned into
                            clock enables by ``formalff -declockgate``
capture writer              cut, its 16 outputs to the bank array free in
                            every cycle (``burst_switch``, ``write_bank``,
                            ``block_valid``, rewrite and element writes)
configuration crossing      cut, ``cfg_valid``, ``cfg_cell`` and ``cfg_set``
                            free
result stream               cut, ``record_count`` free
lanes and Gold generators   cut, ``lane_metric`` and ``lane_hypothesis`` free
==========================  ===================================================

``scan_mode`` is 0 and the reset is held for four cycles. The assertions
inside the RTL are removed, because the ramp generator's slot check needs
144-element slots and the bank array's checks assume the capture writer's
protocol. Every free input is free in every cycle, so ``write_bank`` also
takes the values 9 to 15 and bursts may follow each other in consecutive
cycles. This only adds behaviour, so a proof on the model holds for the
block.

The declocked model has 462 to 484 latches and about 5,300 AND nodes
after the tasks' cones are taken. The first version ran the clock gates
as latches on a toggled clock (``multiclock on``) with 935 latches, and
no task had converged on it when the runs were stopped after 15 minutes.

Properties
==========

The decision unit's pipeline after the last take is four registers.
``pass_valid`` and ``pass_last`` load from ``take`` and ``take_last``,
``best_last`` from both one cycle later, and ``judge_valid`` from
``best_last``, which clears ``run_finishing`` at the next edge. With a last
take in cycle T, ``run_finishing`` is high in T + 1 to T + 3 and low in
T + 4. The markers take 16 cycles from the step's last issue to its last
take (one in the ramp generator's mark registers, six in ``acc_delay`` and
nine in ``take_delay``), and ``run_finishing`` rises in the cycle after
that issue. A finishing step therefore holds ``run_finishing`` for exactly
19 cycles.

The top (overrun_top.sv) keeps a few shadow registers beside the model.
``owed`` adds 1 at ``start_step`` and takes 1 off at ``judge_valid ||
abandon``, the term whose register is ``record_push``. ``take_age`` counts
the cycles after a last take, and ``finishing_cycles`` the cycles of
``run_finishing``. ``issue_own`` follows the markers through all 16 stages
with a flag that is set by ``issue_valid`` and cleared in every stage by
``start_step``, so a take whose flag is set belongs to a pass that the
current step read. ``best_own`` and ``best_abandoned`` follow ``best``
through ``pass_best``. The properties are given in the table below. Each
holds in every cycle after reset.

====  =====================================================================
Name  Statement
====  =====================================================================
(a)   ``take && take_last`` implies ``run_finishing``. ``run_finishing`` is
      high 1, 2 and 3 cycles after a last take and low 4 cycles after it,
      and it is never high for more than 19 cycles in a row.
(b)   ``owed`` equals ``run_live || run_finishing``. ``judge_valid ||
      abandon`` comes only with ``owed`` = 1, ``start_step`` only with
      ``owed`` = 0, and ``record_push`` equals ``judge_valid || abandon``
      of the cycle before. A step that begins to read therefore gives
      exactly one record, at the latest when it stops running and
      finishing, and nothing else gives a record.
(c)   ``best_last`` implies ``!run_live``.
(d)   ``take`` implies that the pass was issued after the current step's
      ``start_step``. ``best_last`` implies that ``best`` was last loaded
      from a pass of the current step and not from a pass taken in a cycle
      of ``take && overrun && run_live``. A pass taken in an abandon cycle
      therefore cannot reach ``judge_valid``.
====  =====================================================================

The proofs add invariants that the engine needs: ``!(run_live &&
run_finishing)``, ``reading`` (bank array) implies ``run_live`` and no
``issue_step_last``, ``issue_valid`` implies ``run_live``, and both
``best_last`` and ``judge_valid`` imply ``run_finishing``. Each proof
asserts its property, (a) and these invariants as one output. The bounded
tasks assert one property alone, without the invariants.

Runs
====

``make -j4 overrun-formal overrun-formal-bad`` ran every task once in an
empty build/overrun_formal, one core a task and 253 s of wall time. The
proofs run ``abc pdr`` in sby's prove mode, and the bounded tasks
``abc bmc3`` from reset. Each task has a wall limit of 3,600 s. The tools
were SBY 0.68, Yosys 0.69 with its built-in read_slang and Yosys' ABC. The
results are given in the table below.

==============  =========  =======  ==========  =====================  ======
Task            RTL        Engine   Result      First failure          Time
==============  =========  =======  ==========  =====================  ======
finish          revised    pdr      PASS        none                   20 s
record          revised    pdr      PASS        none                   13 s
facts           revised    pdr      PASS        none                   166 s
reach           revised    bmc3     trace       all six cases, 229     253 s
release_finish  2.0        bmc3     FAIL        (a) at cycle 103       40 s
release_record  2.0        bmc3     FAIL        (b) at cycle 17        15 s
fault_facts     planted    bmc3     FAIL        (d) at cycle 146       144 s
==============  =========  =======  ==========  =====================  ======

The status lines read::

    finish DONE (PASS, rc=0) 20 s
    record DONE (PASS, rc=0) 13 s
    facts DONE (PASS, rc=0) 166 s
    reach DONE (FAIL, rc=2) 253 s overrun_top.sv:238.7-238.32 step 229
    release_finish DONE (FAIL, rc=2) 40 s overrun_top.sv:229.7-229.25 step 103
    release_record DONE (FAIL, rc=2) 15 s overrun_top.sv:232.7-232.25 step 17
    fault_facts DONE (FAIL, rc=2) 144 s overrun_top.sv:235.7-235.24 step 146

A second run of both targets gave the same results and failure cycles in
14 s, 25 s, 88 s and 263 s for the revised RTL and 42 s, 14 s and 148 s for
the bad cases, so the times of the PDR tasks vary by about a factor of two.

Before the invariants were added, the record task ran ``abc pdr`` on its
three assertions as separate outputs for 22 minutes without a result, and
as one output with (a) alone for 14 minutes. The facts task passed without
them in 420 s. ``smtbmc`` induction at depth 30 did not decide the record
task, because its induction trace starts with two step-last markers in
flight. A bounded run of (b) over 150 cycles from reset found nothing on
the revised RTL.

Release 2.0
===========

On release 2.0's decision unit property (a) fails at cycle 103. Slots are
one element long, so a step reads 48 cycles. The trace is given in the
table below, in cycles from the start with the reset released at cycle 4.

=======  ================================================================
Cycle    Event
=======  ================================================================
33       ``start_step``, the step reads from cycle 35 to 82
83       ``issue_step_last`` and ``prepare`` of the next step, with a burst
84       ``overrun`` drops the prepared step, ``run_finishing`` rises
92       the step is prepared again, with a burst (``overrun`` at 93)
99       last take
100      ``pass_valid``, the next step is prepared again, with a burst
101      ``best_last`` with ``overrun``, so ``judge_valid`` stays low
103      ``run_finishing`` still high 4 cycles after the last take and for
         the 20th cycle in a row
=======  ================================================================

This is the hang at the cycle of ``best_last``. No record is given for the
step, and ``start_step`` waits for ``run_finishing`` from then on.

Property (b) fails at cycle 17. A step is prepared in cycle 16, while
nothing runs, and a burst in the same cycle raises ``overrun`` in cycle 17.
Release 2.0's ``abandon`` takes ``!run_finishing && prep_live`` and gives an
overrun record for a step that never began to read, with ``owed`` = 0.

The facts hold on release 2.0 as well, so their bad case is a planted
fault (first_take_kept.patch) that keeps ``pass_first`` low. A step is
abandoned at cycle 59 with a take in that cycle, whose pass loads ``best``
at cycle 60. The next step starts at cycle 78, its passes lose the
comparison, and at cycle 146 ``best_last`` comes with ``best`` from the
abandoned step.

Cases reached
=============

The reach task asserts that no trace reaches six cases, and bmc3 found one
trace of 229 cycles on the revised RTL that reaches them all. The cases
are given in the table below.

============================================================  ============
Case                                                          Cycle
============================================================  ============
burst at the last take, the step's record follows             99, 103
abandon with a take in the same cycle, its overrun record     144, 145
burst at ``best_last``, the step's record follows             227, 229
decision after a pass taken in an abandon cycle               228
============================================================  ============

Both cases of release 2.0's hang therefore give their record with the fix,
and the proofs do not hold merely because their cases are unreachable.

Open
====

The bounded tasks and the reach trace are no proofs. The proofs use PDR
and not k-induction, which did not decide. Nothing is proved about
liveness, so the restart after a drop (the specification's F + 30) and a
step that never reads are not covered. The record's content and
``abandon_cell``, ``step_queued`` and the lanes' turnaround check (design
review OR-2) are outside the model. The Gold start and the slots are shorter than in
the block, and the capture writer's burst timing is not modelled. Only
LANES = 3 was run, on the RTL and not on either changed netlist.
