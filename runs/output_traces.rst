=================================================
Port traces of release 1.3 for the output check
=================================================

.. sectnum::

Check
=====

Release 2.0 adds clock gates and must keep release 1.3's function cycle for
cycle at both speed grades. The check records the block's outputs in every
run of the locked testbench, at 8.695 ns and at 7.692 ns, and compares them
with committed traces of release 1.3's RTL from the same simulator.
Release 1.3's RTL is the release commit 1feb00b's rtl/ with eco/rtl.patch
applied. At commit 369aa47 rtl/ is byte for byte that patched
copy, and tb/ and model/ equal the release's patched testbench and model,
which ``make output-traces`` checks before it runs.

A recorder (tests/output_recorder.sv) is bound into the design beside the
unchanged testbench and writes a line only in a cycle where a recorded value
changes. The columns of a clk line are given in the table below.

==================  ======  ==================================================
Column              Bits    Content
==================  ======  ==================================================
cycle               64      clk rising edges before the sampled one
res_tdata           64      result record, hexadecimal
res_tvalid          1       result valid
res_tready          1       testbench's ready, so that handshakes line up
fft_tready          1       capture ready
ring_out_data       8       ring output, sampled at the clk edge
ring_out_valid      1       ring output valid, sampled at the clk edge
==================  ======  ==================================================

Every edge takes the values from before it, as a register on that clock
would. The cycle number is the testbench's own cycle count, so a trace line
and a testbench message give the same number. The ring outputs are written
again in lines that start with ``r``, sampled at ring_clk rising edges and
numbered by ring_clk edges, and a last line gives the run's length in both
clocks, so a run cut short differs. At 7.692 ns a clk rising edge meets a
ring_clk rising edge every 12,500 cycles (first at cycle 6,243), and both
views sample before the ring registers load there.

Traces
======

The simulator's compiled build (tools/sim.mk, ``sim_bench_bound``) builds
the testbench with the recorder from the files and order of its own bench
build, in about a second. scripts/output_traces.sh then runs every plusargs
entry of design.json at both periods with four runs side by side, and
writes one gzip file per run and period. Each file opens with one header
line, for example::

   # output trace of sync_refiner by scripts/output_traces.sh from release 1.3 (commit 1feb00bc48143b5bd45a5dc7efc5d4c352b4ce5d, rtl/ with eco/rtl.patch), generator commit 696507b7de4bdebdd1cfbea2ed8ceebc6d4373cd, simulator 2026-12-14 3b6340a265dc, plusargs +test=workload +seed=8 +period_ns=8.695

The testbench draws its stimulus from the simulator's random generator, so
the traces hold for one simulator only. A first set written with the open
simulator that sign-off uses had other idle ring data (for example 31
against cd at cycle 555 of the workload run) and is not kept. The power
activity (scripts/power.mk) stays on sign-off's simulator for that reason,
because it must follow the run that sign-off measures.

``make output-traces`` wrote the 22 reference files into
tests/cases/output_traces/release_1_3. Every run ended BENCH PASS. The
recorder does not change the testbench. All 22 logs of the head's RTL with
the recorder are byte for byte those of the same build without it.

The traces of each run (test and seed) are given in the table below, with
the clk and ring lines apart and the bytes after compression.

================  =========  ======  ======  =======  =========  ======  ======  =======
Run               Cycles     clk     ring    Bytes    Cycles     clk     ring    Bytes
                  8.695 ns                            7.692 ns
================  =========  ======  ======  =======  =========  ======  ======  =======
search, 1         183,517    514     475     4,623    183,888    514     475     4,622
overrun, 2        151,280    113     78      1,219    151,354    113     78      1,204
identity, 3       156,866    298     283     2,769    157,094    298     283     2,727
stalls, 4         189,137    39,939  223     108,864  189,321    39,939  223     108,693
ring, 5           75,473     1,806   1,787   15,492   76,699     1,806   1,787   15,458
resets, 6         253,756    2,106   2,062   18,387   255,391    2,106   2,062   18,644
min_reset, 7      93,809     6,889   6,773   59,447   100,782    6,888   6,769   60,395
workload, 8       114,128    250     223     2,281    114,312    250     223     2,262
tracking, 9       366,921    175     120     1,765    367,030    175     120     1,755
winners, 10       901,791    9,095   8,900   77,106   908,464    9,095   8,900   75,567
weak, 11          640,843    894     723     7,679    641,423    894     723     7,582
================  =========  ======  ======  =======  =========  ======  ======  =======

The 22 files hold 598,541 bytes. The stalls run is the largest, because its
res_tready changes often and gives a line in about one cycle in five. The
ring keeps 20 MHz in both grades, so each run is longer in clk cycles at
7.692 ns and needs its own reference.

Comparison
==========

``make check-outputs`` builds rtl/ of the checkout with the same recorder,
runs the same 22 runs and compares each trace with its reference
(scripts/compare_traces.py). The values of each trace are carried between
its lines and compared in every cycle where either trace has a line, first
in clk cycles, then in ring_clk cycles, then the run length. A trace fails
on its first difference, which names the cycle and the signal, on a missing
trace or reference, and when the headers' plusargs differ. The target also
fails when a run does not end BENCH PASS.

The times of the three targets at four threads are given in the table
below.

=====================  =======  ======  ===================
Target                 Build    Runs    Result
=====================  =======  ======  ===================
output-traces          1 s      81 s    22 traces written
check-outputs          1 s      88 s    22 of 22 same
check-outputs-bad      1 s      87 s    2 of 22 differ
=====================  =======  ======  ===================

At commit 369aa47 the comparison ended as follows::

   same  workload_seed8_7.692
   same  workload_seed8_8.695
   22 reference traces, 0 failed
   OUTPUT TRACES PASS

Bad case
========

``make check-outputs-bad`` patches a copy of rtl/ with
tests/cases/output_traces/result_entry_gate.patch, which inverts the tail
term of the result entries' gate enable in the result stream (``tail !=``
for ``tail ==``). On a push every entry except the tail then loads, so a
record queued behind a stalled output leaves with the stale value of its
entry. The target passes only when the comparison fails and names a
difference. It ended::

   2 runs did not end BENCH PASS
   FAIL  stalls_seed4_7.692             differs at cycle 97131: res_tdata 00c0280028765ab0, reference 00001000093f50b0
   FAIL  stalls_seed4_8.695             differs at cycle 96947: res_tdata 00c0280028765ab0, reference 00001000093f50b0
   OUTPUT TRACES FAIL

Only the stalls run drives res_tready low, so records wait in the entries
in no other run. The other 20 traces are the same, and a fault in the
result entries shows in two traces of 22. The testbench also fails these
two runs.

What is not checked
===================

The simulator has two states, so an unknown output is not seen here. The
four-state reset check covers unknown control outputs after reset. Values
are taken at rising edges only, so the time of a change within a cycle and
a pulse that returns before the next edge (for example an asynchronous reset
shorter than a cycle) are not recorded. Every recorded output is a register
output, so in zero-delay RTL it changes only at an edge or when its reset is
asserted. scan_out and the scan mode are not recorded, because the testbench
runs in functional mode alone with every gate's test enable low. A gate
enable that is wrong only under inputs that no run gives is not found, and
a gate that stops registers whose data no output uses changes no trace.
The check runs on RTL, and the netlists rest on sign-off's equivalence.
The references are written by the simulator that their header names. After
a change of the simulator they are written again from the release commit
with ``make output-traces``, and the change of the files is read before it
is committed.
