=============================================
Burst on a finishing step's last take
=============================================

.. sectnum::

Case
====

The specification (section Overrun) lets a step hold its banks only until
its last read. A new burst after that read must leave the finishing step's
record as it is, and a step prepared behind it gives no record and is
prepared again. In the bank array a burst switch while the next step is
held (``prepare_held``) still raises ``overrun`` one cycle later. The
decision unit clears ``pass_valid`` and ``judge_valid`` under any overrun,
whether or not a step is reading.

``make overrun-last-take-probe`` runs tests/cases/overrun_last_take in
Verilator with the options of sign-off's bench build, at 8.695 ns. Cell 1
searches with seven levels, so steps run back to back. The first step
times its last pass inside the design. In the second step the first beat of
a new burst is placed so that ``overrun`` is high from 8 cycles before to 8
cycles after the last take, one run from reset for each offset. The last
read is 16 cycles before the last take, so every offset falls after it.
The verdict is taken at ``res_``. The finishing step's record (overrun 0,
the next level) must leave within 6,936 cycles (PASSES x 1,152 + 24) of
the record before it, and two more records must follow in the 27,744
cycles (four such bounds) watched after that.

Result
======

The offsets are given in the table below. The state is that of the
decision unit in the cycle in which ``overrun`` is high.

=========  ==========  ================  =============  ==========
Offset     State       Finishing record  Later records  Assertions
=========  ==========  ================  =============  ==========
-8 to -1   finishing   yes               3 or 4         0
0          last take   missing           0              0
+1         finishing   yes               3              0
+2         best_last   missing           0              0
+3         judge       yes               3              0
+4         prepared    yes               4              0
+5 to +7   next step   yes               4              3
+8         next step   yes               4              0
=========  ==========  ================  =============  ==========

At offsets 0 and +2 the block stops. The last record is the first step's at
cycle 17,889, and none follows up to cycle 52,569. At the end
``run_finishing`` is still 1 and the next step is prepared again, but
``start_step`` waits for ``run_finishing`` to fall, so no step starts
until reset. The log of offset 0 reads::

    previous record  cycle 17889 cell 1 overrun 0 lock 1 tracking 0 level 0 metric 2376
    timing           last read 24801, last take 24817, overrun 24817, switch latency 1, watched to 52569
    at the end       steps started 2, run_finishing 1, prep_live 1

At +4 the finishing step has been judged and the prepared step has not
started. The decision unit reports that step with the overrun flag (level
2, metric 0), as its comment on a prepared step with nothing running says.
From +5 the next step reads and is abandoned with an overrun record, which
the specification asks for. At +5 to +7 the turnaround check of every
lane fails (``step turnaround above 24 cycles``), because ``step_queued`` stays set
for a step that was abandoned in its first cycles. Sign-off's bench stops
at the first such error, so the probe raises Verilator's error limit to
see the ports and counts the failures as its own.

Cause
=====

``pass_valid <= take && !overrun`` drops the last take and ``judge_valid <=
best_last && !overrun`` drops the decision. Neither term looks at
``run_live``. The overrun that the switch raises for the held next step
therefore removes the finishing step's decision, and ``run_finishing`` is
cleared only by ``judge_valid``. ``abandon`` leaves a finishing step
alone, so no overrun record comes either.

A copy of the decision unit with both terms limited to ``overrun &&
run_live`` was run through the same target (``OVERRUN_DECISION=`` the
copy, in a build folder of its own). It is not committed, and rtl/ is
unchanged. The results before and after are given in the table below.

===========  ===================  ===================
Offset       rtl/                 Copy
===========  ===================  ===================
0            no record, stopped   record, 3 later
+2           no record, stopped   record, 3 later
+5 to +7     3 assertions         3 assertions
all others   pass                 pass
===========  ===================  ===================

Release 2.2
===========

Release 2.2 fixes the three faults with the patch eco/rtl.patch
(``runs/overrun_fix.rst``). The probe runs unchanged on both decision
units, in Verilator (``make overrun-last-take-probe``) and in the team's
four-state simulator (``make overrun-last-take-probe-sim``, tools/sim.mk),
with ``OVERRUN_DECISION=build/eco/src/rtl/decision_unit.sv`` after ``make
eco-sources`` for the revised unit. Each run now also prints the burst's
first beat, the overrun and every later step start against the target
step's last read. The results at offsets -8 to +8 are given in the table
below.

===========  ======================  ======================  ===========================
Offset       rtl/, both simulators   Revised, Verilator      Revised, four-state
===========  ======================  ======================  ===========================
0            no record, stopped      record, 3 later         record, 3 later
+2           no record, stopped      record, 3 later         record, 3 later
+4           overrun record          no record               no record
+5 to +7     3 assertions each       pass                    pass
all others   pass                    pass                    pass
verdict      OVERRUN PROBE FAIL      OVERRUN PROBE PASS      OVERRUN PROBE PASS
===========  ======================  ======================  ===========================

Both simulators gave the same verdict at every offset on each unit. The
metrics of some records differ by one between them, because the signal
noise of the probe's model is drawn from each simulator's own random
stream. A wider run of Verilator at offsets -24 to +12 on both units gave
the port timing of the specification's subsection Overrun timing: the
overrun two cycles after the burst's first beat, a step abandoned when
the overrun is high in the cycle of its last read or before, and the next
step after a drop 19 cycles after the overrun at this probe's write bank.

Open
====

The probe runs outside CI, in about 80 s with the build in Verilator and
about 40 s in the four-state simulator. It fails on rtl/, which both
released dies keep until release 2.2, and it was run with one cell, at
one write bank and LANES = 3 only. The bench's sweep run of release 2.2
covers the case at the ports at every write bank. The gate netlist was not
run with the probe.
