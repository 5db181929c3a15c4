=============================================
Record watchdog of release 2.1's dies
=============================================

.. sectnum::

Watchdog
========

Both dies of release 2.1 run release 2.0's RTL, which can stop until
``rst_n`` when a burst lands on a finishing step's last take or decision
(integration notes, section Overrun fix of release 2.2). The chip watches the result port
and resets the block when T cycles of clk pass without a record while a
cell searches. A record is a rising edge of clk with ``res_tvalid`` and
``res_tready`` both high, and only cycles with ``res_tready`` high are
counted. The watchdog is armed while the last record of some cell shows it
searching above level 0. The events that arm and disarm it are given in
the table below.

==========================================  ==========================================================
Event at the ports                          Effect on the watchdog
==========================================  ==========================================================
record with overrun 0, lock 1, tracking 0   its cell searches at the next level, which arms
record with overrun 1, tracking 0, level    its cell repeats that level, which arms at level 1 or
                                            above
any other record                            its cell does not arm
``fft_tready`` low (clk reset)              no cell arms until its next record
commit of cell c (ring write to 0x60)       cell c does not arm for the settle time, counted in
                                            cycles with ``res_tready`` high
commit of cell c after both resets          no settle time, because every cell is disabled
==========================================  ==========================================================

A commit leaves the other cells armed, so a stop that follows a commit is
still seen. A committed cell is left out because steps that started under
its old set still report. Its set can wait for the running and prepared
steps of its own cell and of three transfers ahead of it, so the settle
time is 8 x (PASSES x 1,152 + 24) = 55,488 cycles. A stale record would
otherwise arm a cell that the new set disables or empties, and no record
would follow.

Threshold
=========

The specification (section Overrun timing) starts the next step after a
drop or an abandon by F + 30, where F is the edge of the burst's first
beat, when the bank array had answered the prepared step, and by F + 45
when it had not. The second case was added after the runs below found it.

A burst after the last read can still meet a step that the bank array
has not answered. When a set applied to another cell changes the choice
between a step's preparation and its decision, the decision cancels the
prepared step and a step is prepared from idle. The bank array answers
it after turning its metadata by up to eight places with the write bank.
A burst in those cycles drops the new step, release 2.0 reports it with
an overrun record at F + 5, and the next preparation begins only when the
bank array has answered the dropped one. With the write bank at 6 before
the burst the next step starts at F + 45 and its record leaves at F +
6,981, 6,976 cycles after the overrun record. T is therefore

    T = PASSES x 1,152 + 64 = 6,976 cycles (60.7 us at 115 MHz).

Every healthy gap found is given in the table below, with the run that
shows it. Shift is the number of extra bursts that move the write bank
before the case.

===============================================================  ========  ==========================================
Cause of the gap                                                 Cycles    Run
===============================================================  ========  ==========================================
steps back to back                                               6,934     every bench run that arms
burst after the last read, 8 cycles before the last take         6,941     probe, offset -8
burst after the last read, at the decision                       6,953     probe, offset +3
burst on a prepared step with nothing running (overrun record)   6,952     probe, offset +4
burst on the next step as it reads (overrun record)              6,952     probe, offset +8
first record of a full result FIFO                               6,955     bench stalls, late start ``mode=stall``
cancel at the decision by a set applied to the other cell        6,961     late start ``lead=100``
set applied to the armed cell itself, without the settle time    6,962     bench ring, ``+watchdog_settle=0``
full result FIFO and a burst on the step prepared after it       6,971     late start ``shift=8,mode=stall,burst=2``
cancel at the decision and a burst on the step prepared after    6,976     late start ``shift=8,lead=100,burst=-2``
===============================================================  ========  ==========================================

The threshold has no margin over the last row. The stop is permanent, so
a chip can take a larger value at the cost of a later reset only.

Monitor and targets
===================

tests/watchdog_monitor.sv is bound into ``sync_refiner`` beside the
unchanged testbench and reads only its ports. It counts the armed cycles
since the last record, notes the cycle at which the count reaches T, and
at the end of the run writes one line to the file named by
``+watchdog_file``. ``+watchdog_limit`` and ``+watchdog_settle`` replace
T and the settle time for a bad case. Cycles are numbered as the
testbench numbers them, so the probe's own lines give one more. The logs
of all 22 bench runs with the monitor are byte for byte those of the same
build without it.

The simulator's compiled build makes each binary (tools/sim.mk,
``sim_bench_bound`` for the bench and ``sim_top_bound`` for the cases),
and scripts/watchdog_runs.sh runs four at a time. The targets of
scripts/watchdog.mk are given in the table below.

=========================  ==================================================  ==========
Target                     Runs                                                Time
=========================  ==================================================  ==========
``watchdog-check``         release 2.0's bench on rtl/, 11 runs at 8.695 ns    82 s
                           and 7.692 ns, each BENCH PASS and quiet
``watchdog-check-hang``    overrun probe on rtl/, offsets 0 and +2 fire,       5 s
                           -8, +1, +3, +4 and +8 quiet
``watchdog-check-late``    late-start case on rtl/, 7 quiet and 5 that fire    13 s
``watchdog-check-fix``     release 2.0's bench on the revised RTL              75 s
=========================  ==================================================  ==========

Results
=======

Bench on release 2.0's RTL
--------------------------

``make watchdog-check`` passed with every run quiet. Each run gave the
same figures at both periods. The armed gaps and the largest of them are
given in the table below.

============  ==========  ===========  =======  ==========
Run           Armed gaps  Largest      Fired    Bench
============  ==========  ===========  =======  ==========
search, 1     5           6,934        no       BENCH PASS
overrun, 2    2           6,934        no       BENCH PASS
identity, 3   0           1,100 (1)    no       BENCH PASS
stalls, 4     8           6,955        no       BENCH PASS
ring, 5       2           6,934        no       BENCH PASS
resets, 6     0           0            no       BENCH PASS
min_reset, 7  0           0            no       BENCH PASS
workload, 8   11          6,934        no       BENCH PASS
tracking, 9   2           6,934        no       BENCH PASS
winners, 10   0           0            no       BENCH PASS
weak, 11      0           0            no       BENCH PASS
============  ==========  ===========  =======  ==========

(1) An armed interval still open at the end of the run.

Four runs never arm, because every cell in them has one level and
converges at its first step. The bench's overrun run bursts only into a
level-0 step and into tracking steps, so no bench run drops a prepared
step while armed.

Overrun probe
-------------

``make watchdog-check-hang`` ran tests/cases/overrun_last_take on rtl/ at
8.695 ns with the monitor bound in. The watchdog fired at both offsets
that stop the block and at no other. The offsets are given in the table
below.

======  ===============  ================  ==================  =========
Offset  State            Finishing record  Largest armed gap   Watchdog
======  ===============  ================  ==================  =========
-8      finishing        yes               6,941               quiet
0       last take        missing           34,680 (open)       fired
+1      finishing        yes               6,950               quiet
+2      best_last        missing           34,680 (open)       fired
+3      judge            yes               6,953               quiet
+4      prepared         yes               6,952               quiet
+8      next step        yes               6,952               quiet
======  ===============  ================  ==================  =========

At offsets 0 and +2 the last record leaves at cycle 17,888 and the
watchdog fires at 24,864, 6,976 cycles later. The probe's own line of
offset 0 reads::

    OFFSET   0  overrun at take+0 on last_take  finishing record missing  later records 0  last record 17889 of 52569  FAIL

At +3 the first beat comes 17 cycles after the last read (R - 5) and the
next step starts 39 cycles after the last read, at F + 22.

Late starts
-----------

``make watchdog-check-late`` runs tests/cases/watchdog_restart, in which
cell 1 searches with seven levels and cell 0 tracks. A commit of cell 0's
unchanged set, a disabling set for cell 1, a full result FIFO or a burst
is placed against cell 1's sixth record (against the sink's release for
a stall). Every run passed. The runs are given in the table below.

===========================================  =========  =======  ====================
Plusargs                                     Longest    Limit    Watchdog
===========================================  =========  =======  ====================
``lead=20``, ``lead=400``                    6,934      6,976    quiet
``lead=100``                                 6,961      6,976    quiet
``lead=100``                                 6,961      6,958    fired at 72,624
``shift=8,lead=100,burst=-2``                6,976      6,976    quiet
``shift=8,lead=100,burst=-2``                6,976      6,975    fired at 74,723
``mode=stall``                               6,955      6,976    quiet
``shift=8,mode=stall,burst=2``               6,971      6,976    quiet
``mode=stall,burst=2``                       6,964      6,958    fired at 99,963
``lead=100,burst=-8`` (block stops)          open       6,976    fired at 65,708
``mode=disable,lead=3000``                   6,934      6,976    quiet
``mode=disable,lead=3000``, no settle        open       6,976    fired at 72,642
===========================================  =========  =======  ====================

The worst cases come from a sweep outside the target of the same case
over every write bank (shift 0 to 8), burst edges -5 to +12 after a
cancel, and release edges 0 to 30 after a stall. The cancel alone gave
6,953 to 6,961 with the write bank, and a commit cancels at leads from 36
to 340 cycles. ``shift=8,lead=100,burst=-2`` gave 6,976 at 7.692 ns as
well. An earlier version of the monitor, disarmed at every commit until
the next record, stayed quiet on the stop of ``burst=-8``, because no
record follows. With the settle time off and T at 6,958 the bench's ring
run fires at cycle 54,033 (55,193 at 7.692 ns), where cell 0's own set
applies after a record of its old one.

Revised RTL
-----------

``make eco-sources`` and ``make watchdog-check-fix`` ran the eleven runs on
build/eco/src/rtl with release 2.0's testbench. Every run ended BENCH PASS
and quiet, with the armed gaps and largest gaps of the table in section
4.1, stalls at 6,955 included. With the revised decision unit the probe
(``OVERRUN_DECISION``, outside the targets) gave no stop and no fire at
offsets -8 to +5 and +8, with 6,953 at most.

The late-start case on the revised RTL (``WATCHDOG_LATE_RTL``, outside the
targets) gave 6,980 with ``lead=100,burst=23``, 6,979 with
``shift=8,lead=100,burst=-2`` and 6,974 with ``mode=stall,burst=24``,
because release 2.2 reports no prepared step. A release 2.2 die needs no
watchdog, and this threshold would reset one.

Specification
=============

The runs found two statements of the specification that did not hold for
the RTL of either release and one missing latency. The specification was
corrected after them, and the integration notes' threshold replaced:

* Section Overrun timing claimed that the bank array had answered the
  prepared step for every burst after the running step's last read. After
  a cancel at the decision it has not, and the record leaves at F + 6,981
  (``shift=8,lead=100,burst=-2``, on rtl/ and on the revised RTL). The
  section now gives F + 45 for that case.
* Section Throughput bounded records at PASSES x 1,152 + 24 cycles apart
  with steps back to back, and gaps up to 6,961 cycles come where a
  decision cancels the prepared step. The section now says that such a
  decision breaks the back-to-back sequence and that the next step starts
  up to 27 cycles later, as the runs gave 19 to 27 with the write bank.
* Release 2.1's integration notes reset the block after PASSES x 1,152 +
  24 cycles without a record, which would reset a healthy die in the
  stalls run (6,955) and at offsets -8 to +8 of the probe. The notes now
  give T.

What was not covered
====================

The runs used the simulator's compiled build, which has two states, on
RTL with LANES = 3 (PASSES = 6). Four-state simulation, the open
simulator and the netlists were not run. The probe ran at 8.695 ns with
one cell at one write bank, and the late-start case with two cells. The
settle time is derived and not run at its bound, since every commit in
the runs applied within a step. Commits of several cells at once, a ring
reset during a transfer and a stall that ends in a step's decision were
not run. Combinations of a burst with a cancel and with a full FIFO are
the only pairs of late-start causes that were run. The targets run
outside CI.
