=========================================
Power of the compact derivative
=========================================

.. sectnum::

Runs
====

The compact derivative (configuration sync_refiner_compact) places release
2.0's RTL and synthesized netlist in an outline of 80% of release 2.0's
area, closed at 115 MHz only. Its layout differs from release 2.0's in the
clock tree, the repair and hold buffers, the spare lattice and the leaf
buffers of the scan enable. This record measures its workload power with
the breakdown and comparison of release 2.0's record and sets it against
release 2.0 at 115 MHz.

The derivative's figures come from sign-off's power check (test=workload,
seed 8, typical corner, the whole run as window) in the run of the compact
configuration in build/signoff/compact (run compact_final of runs.csv),
which ended ``SIGNOFF PASS`` with 30 checks passed. That run read the final
layout of commit aace9bf, in which the tree leaves that drove nothing are
taken out (final DEF sha256 04f36daa...3f51), and its report names no
commit. Its rebuilt check proved the views of commit aace9bf equal to those
built from that layout. The final netlist that the same final stage wrote
(sha256 8de232fe...3c28) was copied into the power build before use. The
first layout of the derivative (40.814 mW, commit f125513) was measured the
same way, and only its total is kept below. Release 2.0's figures are those of its record, from the
power run p20b_115 on the layout of commit 93c95e4 (release commit
b51d35b). The breakdown and comparison were run again on the final layout at commit
2788516.

The activity comes from the locked testbench's workload on release 2.0's
RTL at 8.695 ns, with the monitor generated from the derivative's netlist.
The run ends in BENCH PASS with step_cycles 6934, and its activity table is
byte for byte release 2.0's, since the RTL, the testbench and the names of
every gate and register are the same. The generated tables are kept in
power_compact/ (activity, breakdown, groups, summary and compare_115.rst,
which sets both layouts side by side).

Total power
===========

The derivative draws 40.758 mW on the workload, 1.850 mW (4.3%) less than
release 2.0 and 1.852 mW below the ceiling of 42.61 mW in its limits. Its
first layout drew 40.814 mW, and the 0.056 mW between the two is the tree
leaves without loads (0.025 mW) and a tree and repair built again around
them. The
run is as long as release 2.0's, as the table below shows.

=================  ===========  ===========  ==========
Figure             2.0          Compact      Difference
=================  ===========  ===========  ==========
power_mw                42.607       40.758      -1.850
ceiling, mW              42.61        42.61
workload_ns        992,457.089  992,457.089       0.000
clock buffers            3,212        2,086      -1,126
logic cells             44,506       43,742        -764
unused spares            1,719        1,277        -442
wire length, mm          3,547        3,225        -322
=================  ===========  ===========  ==========

The wire length is that of each sign-off report (release 2.0's run in
build/signoff/full on the same DEF as p20b_115). The cell counts are the
breakdown's classes. Sign-off's power check and goals of the derivative
report these lines.

::

  PASS  power        4 of 4 items passed, 1042 s
        note: activity comes from a run without cell delays, so glitch power is left out
  annotated 100 % (at least 95), of 208440 pins
  total 40.76 mW on the run test=workload,seed=8, mode func, corner typ_1p20V_25C
  period/clk the workload test=workload,seed=8 runs clk at 8.696 ns, and the mode func signs it off at 8.695 ns
  goals power_mw 40.758 (at most 42.61)
  SIGNOFF PASS sync_refiner_compact: 30 passed; not applicable: frozen, levels, faults, record

Power by kind
=============

Every instance of the derivative falls in one class (138,335 instances,
none unclassified), and the kinds sum to sign-off's total within 0.0001%.
The table below gives both layouts in mW.

====================  ======  =======  ==========
Kind                  2.0     Compact  Difference
====================  ======  =======  ==========
clock tree and gates   9.793    8.278      -1.515
register clock pins   12.391   12.348      -0.043
register data          8.137    8.139      +0.003
combinational          8.526    8.232      -0.294
banks                  3.744    3.744       0.000
leakage                0.017    0.016      -0.001
total                 42.607   40.758      -1.850
====================  ======  =======  ==========

Power by unit
=============

The table below gives each unit's clock tree and total in mW, with the root
trees shared over the units by clock pin capacitance. Other holds the reset
synchronizers, the top level's own cells and the root buffers that drive
nothing (eight in release 2.0, none in the derivative).

=================  ========  ============  ==========  =========  =============  ==========
Unit               Tree 2.0  Tree compact  Difference  Total 2.0  Total compact  Difference
=================  ========  ============  ==========  =========  =============  ==========
gen_lane[0]           1.913         1.402      -0.511      9.805          9.189      -0.616
gen_lane[1]           1.470         1.296      -0.174      8.254          7.974      -0.280
gen_lane[2]           1.487         1.199      -0.288      8.242          7.879      -0.362
u_bank_array          1.139         1.180      +0.041      6.780          6.791      +0.011
gen_gold[0..7]        0.896         0.830      -0.066      2.950          2.870      -0.080
u_capture_writer      1.045         0.765      -0.280      2.611          2.330      -0.281
u_ramp_generator      0.721         0.677      -0.044      1.660          1.618      -0.043
u_decision_unit       0.673         0.561      -0.112      1.326          1.211      -0.115
u_gold_common         0.150         0.146      -0.004      0.435          0.433      -0.003
u_config_sync         0.102         0.096      -0.006      0.226          0.220      -0.006
u_result_stream       0.095         0.083      -0.012      0.145          0.133      -0.012
u_ring_node           0.050         0.037      -0.014      0.095          0.081      -0.014
other                 0.052         0.007      -0.045      0.078          0.028      -0.050
total                 9.793         8.278      -1.515     42.607         40.758      -1.850
=================  ========  ============  ==========  =========  =============  ==========

Where the difference comes from
===============================

The clock tree gives 1.515 mW of the 1.850 mW. The derivative's tree was
built with a sink cluster diameter of 100 um in place of 60 um, and it has
1,659 leaf buffers in place of 2,597, and its sg13g2_buf_4 leaf buffers
drive 5.7 sinks each in place of 3.8. Upper buffers fell from 615 to 427.
The 139 gates draw 0.278 mW in both. The clock buffers' internal power
falls from 5.07 to 3.95 mW with their count, and the switching of their
nets, which holds the clock wire, from 4.45 to 4.05 mW. The table below gives the trees by
clock group in mW (compare_115.rst).

==========================  ===========  ===============  ========  ============  ==========
Group                       Buffers 2.0  Buffers compact  Tree 2.0  Tree compact  Difference
==========================  ===========  ===============  ========  ============  ==========
clk root tree                       382              289     4.346         3.795      -0.550
lane clocks, three                  727              506     4.411         3.526      -0.885
pass totals, three                  355              198     0.007         0.007       0.000
Gold run gates, eight                59               46     0.590         0.542      -0.049
other 125 gates                   1,664            1,027     0.366         0.355      -0.010
ring_clk, tree and ungated           25               20     0.073         0.053      -0.020
==========================  ===========  ===============  ========  ============  ==========

The lanes' trees give 0.885 mW, and lane 0 the most of the three
(0.511 mW by unit), so the search phase, in which the lane gates open,
gains the most. The clock power falls by
1.913 mW in the search phase and by 0.59 to 0.65 mW in configuration, fill
and idle. Only the bank array's tree draws more (+0.042 mW).

Logic draws 0.294 mW less. A count by instance name in the two power
tables, which is not one of the generated tables, was made on the first
layout (instances.tsv of p20b_115 and of the derivative's first sign-off
run), where logic drew 0.262 mW less, and was not repeated on the final
layout. It splits the first layout's figure as follows. The RTL's own logic
cells (34,368 and 34,584) draw 0.095 mW less, and their nets switch
0.119 mW less on a total wire length 9.1% shorter. Repair buffers (6,381
and 6,069) draw 0.106 mW less, hold buffers (613 and 297) 0.026 mW less and
the other flat buffers and cells 0.035 mW less. The 1,447 scan-enable buffers have no
active power, since scan_en stands still in the workload. Their leakage
falls from 0.0006 to 0.0002 mW with the smallest leaf buffer, and that of
the unused spares from 0.0003 to 0.0002 mW. These and the clock buffers
make the 0.001 mW of leakage.

The registers' clock pins draw 0.043 mW less. In release 2.0 repair had
sized 156 registers up to sg13g2_sdfrbpq_2, and in the derivative 119, and
the 88 quiet registers that calibrate the clock pin model draw 0.34% less
(scale 0.9964 against 0.9998). This record does not split the two. The
banks draw the same 3.744 mW.

The candidates not made in release 2.0 are estimated again on the
derivative at 6.534 mW in place of 6.868 mW, because the clock tree's
share of each register is smaller.

Checks
======

The breakdown of the derivative ends as below.

::

  classes: bank 9, clock buffer 2086, clock gate 139, fill and antenna 80968, logic 43742, register 10114, unused spare 1277
  unclassified: none
  kinds sum to 40.758 mW against power_mw 40.758 mW (0.0000 %)
  made in this release, not estimated: BA BR BW DB LR LS MD RS RT

The sum check fails on the derivative's power table cut to its first
100,000 lines (``make -f scripts/power.mk power-check`` with
POWER_CHECK_LINES=100000, since its table is shorter than release 2.0's).

::

  38336 netlist instances have no row in instances_truncated.tsv, such as gen_lane[1].u_correlator_lane._11998_
  kinds sum to 18.671 mW against power_mw 40.758 mW (54.1914 %)
  power_breakdown.py: FAIL the kinds sum to 18.671 mW, 54.191 % off the report's 40.758 mW

The comparison takes a change list that holds only its header, since the
derivative changes no RTL. It still fails when the later release has a gate
that no change takes, as release 1.3 against 2.0 with that list shows.

::

  power_compare.py: FAIL new gate gen_lane[0].u_correlator_lane.u_lane_metric_gate belongs to no change

Release 2.0's compare_115.rst and compare_130.rst were made again from the
committed summaries into a scratch folder and are byte for byte those in
power_release_2_0/, and power-compare-check still fails on DB's ready
flags. Release 2.0's breakdown at 115 MHz, made again from p20b_115, gives
its committed breakdown, groups and summary tables byte for byte.

Not measured
============

Sign-off's power check runs at the typical corner only, on activity
without cell delays, so glitch power is left out, as for release 2.0. The
caveats of release 2.0's record on the clock pin model hold here too, with
the three gold_count gates bounded at 0.0036 to 0.0037 against their duty
of 0.0070.
The split of logic by instance name is a count outside the generated
tables, made on the first layout only. No 130 MHz figure exists for the
derivative.

Repeating the run
=================

The run is repeated from the project's root with the derivative's values
given to ``make -f scripts/power.mk power-activity power-breakdown
power-compare``: POWER_GRADES=115, POWER_NETLIST (the derivative's final
netlist), POWER_SIGNOFF_115=build/signoff/compact,
POWER_BUILD=build/compact/power, POWER_RECORD=runs/power_compact,
POWER_BEFORE=runs/power_release_2_0,
POWER_CHANGES=build/compact/power/no_changes.tsv, POWER_BEFORE_NAME=2.0
and POWER_AFTER_NAME="2.1 compact". It takes about 2 minutes, with the
simulator pinned to the cores in POWER_CPUS.
