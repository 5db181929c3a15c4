=====================================
Power breakdown of release 2.0
=====================================

.. sectnum::

Runs
====

Release 2.0 puts 1,363 registers on 60 new latch-based clock gates
(sg13g2_slgcp_1 behind clock_gate.sv). Of them 1,231 were on the ungated
clk tree and 132 under the lane clocks. This record measures release 2.0 with
the breakdown that estimated the changes on release 1.3, and sets each
change's estimate against its measured saving.

The power figures are those of sign-off's power check on release 2.0's
layout (test=workload, seed 8, typical corner, the whole run as window), in
the runs p20b_115 and p20b_130 of the main build's signoff folder. Both were
made on the layout that the flow of commit 93c95e4 builds, which no later
commit changed. Their report.json names no commit, and holds the hash of
the DEF that they read (build/final/sync_refiner.def, sha256 8a93afb0...72c7f). The final
netlist used here is the one that the same final stage wrote beside that DEF
(sha256 948b5a8b...dd5e4, as final.log states), and it was copied into the
power build before use. An earlier pair of runs, p20_115 and p20_130, read
the layout before the main build's final stage ran again, and stopped
without a report. Neither is used.

The activity comes from release 2.0's RTL running the locked testbench's
workload in the simulator with the monitor generated from that netlist, as
for release 1.3. Both runs end in BENCH PASS with step_cycles 6934, and
their clk and ring_clk cycles and phase boundaries are exactly those of
release 1.3, as the table below shows.

=======  =========  ==========  ===============  ===========
Grade    Period ns  clk cycles  ring_clk cycles  workload_ns
=======  =========  ==========  ===============  ===========
115 MHz      8.696     114,128           19,849  992,457.089
130 MHz      7.692     114,312           17,586  879,287.905
=======  =========  ==========  ===============  ===========

The generated tables of each grade are kept in power_release_2_0/
(breakdown, groups, activity and summary tables, and compare_115.rst and
compare_130.rst, which set both releases side by side).

Power per grade
===============

Sign-off's figures of both releases are given below. Release 2.0 draws
8.566 mW (16.7%) less at 115 MHz and 9.680 mW (16.8%) less at 130 MHz,
3.39 mW and 3.82 mW below the targets of 46.0 and 51.9 mW. The workload
takes exactly as long as in release 1.3 in both grades.

=======  =================  =================  ==========  ======  =========================
Grade    power_mw 1.3       power_mw 2.0       Change      Target  workload_ns, 1.3 and 2.0
=======  =================  =================  ==========  ======  =========================
115 MHz             51.174             42.607      -8.566    46.0                992,457.089
130 MHz             57.760             48.080      -9.680    51.9                879,287.905
=======  =================  =================  ==========  ======  =========================

Sign-off's power check of p20b_115 reports these lines.

::

  annotated 100 % (at least 95), of 213101 pins
  total 42.61 mW on the run test=workload,seed=8, mode func, corner typ_1p20V_25C
  period/clk the workload test=workload,seed=8 runs clk at 8.696 ns, and the mode func signs it off at 8.695 ns

Power by kind
=============

Every instance of release 2.0 falls in one class (189,925 instances, none
unclassified), and the kinds sum to sign-off's total within 0.0001% in both
grades. The table below gives both releases in mW.

====================  =======  =======  =======  =======  =======  =======
Kind                  115 1.3  115 2.0  Change   130 1.3  130 2.0  Change
====================  =======  =======  =======  =======  =======  =======
clock tree and gates   12.830    9.793   -3.037   14.478   11.048   -3.430
register clock pins    18.094   12.391   -5.703   20.426   13.980   -6.446
register data           8.043    8.137   +0.094    9.078    9.184   +0.106
combinational           8.395    8.526   +0.131    9.476    9.624   +0.148
banks                   3.796    3.744   -0.052    4.285    4.226   -0.059
leakage                 0.017    0.017    0.000    0.017    0.017    0.000
total                  51.174   42.607   -8.566   57.760   48.080   -9.680
====================  =======  =======  =======  =======  =======  =======

The clock tree now has 3,212 buffers and 139 gates, against 3,073 and 79.
The logic has 44,506 cells against 46,461, since the hold multiplexers of
the gated registers are gone, and the 10,114 registers are the same.

Power by unit
=============

The table below gives each unit's total in mW, with the root trees shared
over the units by clock pin capacitance as in release 1.3.

=================  =======  =======  =======  =======  =======  =======
Unit               115 1.3  115 2.0  Change   130 1.3  130 2.0  Change
=================  =======  =======  =======  =======  =======  =======
u_bank_array        13.252    6.780   -6.472   14.973    7.656   -7.317
gen_lane[0]          9.839    9.805   -0.034   11.106   11.068   -0.038
gen_lane[1]          8.387    8.254   -0.133    9.468    9.318   -0.150
gen_lane[2]          8.195    8.242   +0.046    9.251    9.304   +0.053
u_capture_writer     3.681    2.611   -1.069    4.159    2.951   -1.208
gen_gold[0..7]       2.933    2.950   +0.017    3.312    3.331   +0.019
u_decision_unit      1.730    1.326   -0.404    1.956    1.499   -0.456
u_ramp_generator     1.614    1.660   +0.046    1.824    1.877   +0.053
u_result_stream      0.690    0.145   -0.545    0.780    0.164   -0.616
u_gold_common        0.428    0.435   +0.007    0.484    0.492   +0.008
u_config_sync        0.257    0.226   -0.032    0.273    0.238   -0.035
u_ring_node          0.103    0.095   -0.009    0.104    0.095   -0.009
other                0.063    0.077   +0.014    0.071    0.087   +0.016
=================  =======  =======  =======  =======  =======  =======

Other holds the reset synchronizers, the top level's own cells and the root
buffers that drive nothing, which are now eight (0.038 mW at 115 MHz)
against four.

Power by clock group
====================

The clock groups are given below by role in mW at 115 MHz, with the total
at 130 MHz. Tree is the gates with the buffers below them and their nets,
and the total adds the registers' clock pins and data.

==========================  ========  ========  ===========  ===========  ========  ========  =========  =========  =======
Group                       Regs 1.3  Regs 2.0  Buffers 1.3  Buffers 2.0  Tree 1.3  Tree 2.0  Total 1.3  Total 2.0  130 MHz
==========================  ========  ========  ===========  ===========  ========  ========  =========  =========  =======
clk root tree                      0         0          713          382     7.426     4.346      7.426      4.346    4.913
clk ungated                    2,279     1,048            0            0     0.000     0.000     11.163      5.324    6.016
lane clocks, three             2,784     2,652          715          727     4.596     4.411     16.643     16.070   18.140
pass totals, three             1,200     1,200          355          355     0.008     0.007      1.285      1.301    1.469
Gold run gates, eight            248       248           55           59     0.549     0.590      1.930      1.939    2.189
new gates of 2.0, 60               0     1,363            0          438     0.000     0.210      0.000      0.829    0.935
other 65 gates of 1.3          3,535     3,535        1,205        1,226     0.157     0.156      0.366      0.380    0.417
ring_clk, tree and ungated        68        68           30           25     0.093     0.073      0.153      0.133    0.133
==========================  ========  ========  ===========  ===========  ========  ========  =========  =========  =======

The root tree lost 331 buffers with the 1,231 registers that left it. The
duty of the new gates over the run at 115 MHz is given below, by the mean of
the gates of one role. Apart from the gold_count gates and the valid flags'
gate, no new gate opens in configuration or in the idle tail, and only the
bank read and address gates open in more than 1% of the run's cycles.

==================================================  =====  ======  ======  ======
Gate                                                Count  Fill    Search  Run
==================================================  =====  ======  ======  ======
u_bank_array.gen_bank_input[*].u_bank_address_gate      9  0.0535  0.1126  0.0922
u_bank_array.gen_bank[*].u_bank.u_read_data_gate        9  0.0178  0.1115  0.0846
u_bank_array.gen_bank_input[*].u_bank_data_gate         9  0.0357  0.0011  0.0076
gen_lane[*].u_slot_term_gate                            3  0.0000  0.0062  0.0045
u_capture_writer.gen_rescaled[*].u_rescaled_gate        8  0.0200  0.0006  0.0043
gen_lane[*].u_lane_metric_gate                          3  0.0000  0.0017  0.0012
u_bank_array.gen_meta_ring[*].u_meta_ring_gate          9  0.0005  0.0014  0.0011
u_decision_unit, gold_count gates, three                3  0.0202  0.0000  0.0070
u_decision_unit.u_best_gate                             1  0.0000  0.0004  0.0003
u_bank_array.u_valid_flag_gate                          1  0.0015  0.0000  0.0003
u_bank_array prep, max_exponent, prep_shift, run        4  0.0000  0.0001  0.0001
u_result_stream.u_res_tdata_gate                        1  0.0000  0.0001  0.0001
==================================================  =====  ======  ======  ======

The gold_count gates open 0.2012 of the configuration cycles, and the valid
flags' gate 0.0017.

Phases
======

The clock power by phase is given below in mW, from the gates' duty in each
phase. The phases start at the same clk cycles in both releases.

=============  ==========  =======  =======  =======  =======  =======  =======
Phase          115 cycles  115 1.3  115 2.0  Change   130 1.3  130 2.0  Change
=============  ==========  =======  =======  =======  =======  =======  =======
configuration       1,809   19.235   10.808   -8.427   21.566   12.037   -9.530
fill               21,597   18.095    9.793   -8.302   20.424   11.043   -9.382
search             83,209   35.676   26.794   -8.882   40.301   30.263  -10.038
idle                7,513   17.975    9.491   -8.484   20.288   10.700   -9.588
=============  ==========  =======  =======  =======  =======  =======  =======

Configuration takes 1,993 clk cycles at 130 MHz, and the other phases are
as long as at 115 MHz. The saving is spread evenly over the phases, because
most of it comes from registers that release 1.3 clocked in every cycle and
release 2.0 clocks in few cycles of any phase. Outside the search the clock
draws 9.5 to 10.8 mW at 115 MHz, against 18 to 19 mW.

Changes against their estimates
===============================

Each change is set below against its estimate from release 1.3's record, in
mW. Release 1.3's side is the registers' clock pins, their leaf share and
their data. Release 2.0's side is the same registers' clock pins and data,
their new gates and the buffers below those gates (Gates). The measured
saving is the difference of the two.

======  =====  =====  ========  =======  ========  =======  ========  ========  =======
Change  Regs   Gates  Estimate  Gates    Measured  Diff.    Estimate  Measured  Diff.
                      115       115 2.0  115       115      130       130       130
======  =====  =====  ========  =======  ========  =======  ========  ========  =======
BW        288      9     1.864    0.022     1.928   +0.063     2.108     2.179   +0.071
BR        288      9     1.577    0.089     1.590   +0.013     1.783     1.798   +0.015
MD        252     14     1.490    0.025     1.474   -0.015     1.684     1.666   -0.017
RS        192      8     1.100    0.018     1.121   +0.021     1.243     1.267   +0.024
RT         64      1     0.425    0.002     0.431   +0.005     0.481     0.487   +0.006
DB         66      4     0.372    0.008     0.409   +0.037     0.421     0.462   +0.042
BA         81      9     0.366    0.038     0.349   -0.018     0.414     0.394   -0.020
LR         84      3     0.289    0.004     0.193   -0.096     0.326     0.217   -0.109
LS         48      3     0.180    0.004     0.189   +0.009     0.203     0.213   +0.010
all     1,363     60     7.664    0.210     7.683   +0.019     8.663     8.685   +0.022
======  =====  =====  ========  =======  ========  =======  ========  ========  =======

The nine changes save what their estimates gave, within 0.03 mW in sum and
within 0.11 mW for each. The whole change is set beside them below in mW,
split so that the parts add up to each release's total. The root trees and
the other gates leave out the leaf share of the changes' registers, which
the changes carry.

===========================  =======  =======  =======  =======  =======  =======
Part                         115 1.3  115 2.0  Change   130 1.3  130 2.0  Change
===========================  =======  =======  =======  =======  =======  =======
changes made                   8.512    0.829   -7.683    9.620    0.935   -8.685
clk root tree                  5.258    4.346   -0.913    5.945    4.913   -1.032
ring_clk root tree             0.093    0.073   -0.020    0.093    0.073   -0.020
other gates and their trees    5.175    5.165   -0.011    5.837    5.825   -0.012
other registers               19.927   19.909   -0.019   22.487   22.466   -0.021
combinational                  8.395    8.526   +0.131    9.476    9.624   +0.148
banks                          3.796    3.744   -0.052    4.285    4.226   -0.059
leakage                        0.017    0.017    0.000    0.017    0.017    0.000
total                         51.174   42.607   -8.566   57.760   48.080   -9.680
===========================  =======  =======  =======  =======  =======  =======

Where the saving differs
========================

The root tree gives the largest part beyond the estimates, 0.91 mW at
115 MHz and 1.03 mW at 130 MHz. Release 1.3's record left it out. With 1,231
registers gone from it, the tree was built with 382 buffers in place of 713.
The new gates' clock pins and their share of the tree above them are in
this figure, so the changes' own column holds only the gates and what lies
below them. The estimates charged each new gate 0.0058 mW (0.0065 mW at
130 MHz) with that share included, 0.284 mW at 115 MHz for the 51 gates
that they planned. The 60 gates and the 438 buffers below them draw
0.210 mW without it.

A gated register has no hold multiplexer, so its D pin follows the logic
in front of it in every cycle, where release 1.3 held it at Q. Sign-off
charges that as register data, which the estimates took as unchanged. This
costs LR 0.105 mW, because lane_metric and lane_hypothesis take metric[0]
or metric[1], which change in every lane cycle, and BA 0.044 mW, whose D
pins follow the address multiplexer. BW goes the other way. The data
of bank_data now changes only on a write, and BW's data falls by 0.055 mW,
where the estimate counted 0.025 mW of output switching.

DB takes 66 registers and not the 63 of its estimate, because the three
ready flags are loaded in the same branch as gold_count and went onto its
gates. They drew 0.020 mW in release 1.3, which is most of DB's excess. MD
was made with 14 gates in place of 5 (one per metadata ring entry).

Logic draws 0.131 mW more at 115 MHz. The logic of u_bank_array and
u_capture_writer, which lost hold multiplexers, draws 0.042 and 0.020 mW
less, and that of lanes 1 and 2 draws 0.111 and 0.080 mW more, although
their RTL changed only by LS and LR. Their logic was synthesized
and placed again, and this record does not split that further. The banks
draw 0.052 mW less.

Candidates not made
===================

The ten candidates that were not made are estimated again on release 2.0 by
the same script. Their estimates, in mW at 115 MHz, barely move, as the
table below shows.

=========  =====  ============  ============
Candidate  Regs   1.3 estimate  2.0 estimate
=========  =====  ============  ============
LM           474         1.928         1.979
LU           528         1.557         1.566
CD           171         0.969         0.990
SP           245         0.684         0.684
LC           144         0.571         0.568
DJ            60         0.382         0.361
ML            36         0.229         0.226
RR            32         0.181         0.179
LH            48         0.156         0.165
SD            42         0.147         0.149
all        1,780         6.803         6.868
=========  =====  ============  ============

Checks
======

The breakdown of release 2.0 ends as below at 115 MHz, and the same at
130 MHz with 48.080 mW.

::

  classes: bank 9, clock buffer 3212, clock gate 139, fill and antenna 130226, logic 44506, register 10114, unused spare 1719
  unclassified: none
  kinds sum to 42.607 mW against power_mw 42.607 mW (0.0000 %)
  made in this release, not estimated: BA BR BW DB LR LS MD RS RT

The sum check still fails on release 2.0's power table cut to its first
150,000 lines (``make power-check``).

::

  39926 netlist instances have no row in instances_truncated.tsv, such as gen_lane[1].u_correlator_lane._11428_
  kinds sum to 20.137 mW against power_mw 42.607 mW (52.7392 %)
  power_breakdown.py: FAIL the kinds sum to 20.137 mW, 52.739 % off the report's 42.607 mW

The comparison fails when the register counts of a change differ between
the releases, when a new gate belongs to no change and when a register
below a change's gates is left out of it. Without DB's rows for the ready
flags (``make power-compare-check``) it ends as follows.

::

  power_compare.py: FAIL gate u_decision_unit.gen_gold_state[0].u_gold_count_gate of change DB clocks u_decision_unit.ready, which no row of DB takes

On the real inputs every one of the 60 new gates is taken by one of the
nine changes. Release 1.3's tables were made again from its inputs with the
changed scripts, and the six committed files in power_release_1_3/ came out
byte for byte the same. The summary tables that the comparison reads were
added there.

Not measured
============

Sign-off gives the power of the whole run only, so data, logic and bank
power are not split by phase, as for release 1.3. The clock pin model takes
the chance that D equals Q from the bit's own probability, which holds for a
register behind a hold multiplexer. For the gated registers of release 2.0,
whose D pins follow their logic, sign-off charges less. Three gates (the
gold_count gates, duty 0.0070) therefore have a bound of 0.0036, half their
measured duty, because a stopped counter's D is its value minus one. This
moves power between the clock pin and data kinds of those registers only,
and the changes are measured by their sum, which is sign-off's own figure.
The eight root buffers that drive nothing (0.038 mW) were not removed. The
enable timing, insertion delay and skew of the new gates are not part of
this record.

Repeating the run
=================

The run is repeated with ``make -f scripts/power.mk`` from the project's
root, given release 2.0's final netlist (POWER_NETLIST), the two sign-off
folders (POWER_SIGNOFF_115 and POWER_SIGNOFF_130, each with report.json and
power/instances.tsv) and POWER_RECORD=runs/power_release_2_0, with
POWER_SOURCES left at the checkout. The targets power-activity and
power-breakdown write the tables as for release 1.3, in about 2 minutes,
and power-compare writes compare_115.rst and compare_130.rst from them and
release 1.3's summaries in power_release_1_3/. The simulator is pinned to
the cores in POWER_CPUS (0-3 by default).
