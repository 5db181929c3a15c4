=====================================
Power breakdown of release 1.3
=====================================

.. sectnum::

Run
===

Release 1.3 draws 51.174 mW at 115 MHz and 57.760 mW at 130 MHz in
sign-off's power check (test=workload, seed 8, typical corner, the whole run
as window). Release 2.0 must draw at most 46.0 and 51.9 mW on the same run
(plan, section 14), so it must save 5.17 mW at 115 MHz and 5.86 mW at
130 MHz. This record splits release 1.3's power by kind, unit, clock group
and workload phase, and estimates each candidate change before any RTL is
edited. It was written before any RTL change.

Sign-off's power table of each grade was read against release 1.3's final
netlist and the kit's typical Liberty by scripts/power_breakdown.py. The
activity comes from release 1.3's RTL running the locked testbench's
workload in the simulator, with a monitor that scripts/power_activity.py
generates from the final netlist and binds into the block beside the
unchanged testbench. The workload runs in the open simulator that sign-off
runs it in, because the testbench draws its stimulus from the simulator's
random generator and the activity must be that of the run sign-off
measures. The testbench rounds the half period to the
picosecond, so the 115 MHz run clocks at 8.696 ns, as sign-off also notes.
Both runs end in BENCH PASS with step_cycles 6934, and their lengths equal
sign-off's workload_ns, as the table below shows.

=======  =========  ==========  ===============  ===========
Grade    Period ns  clk cycles  ring_clk cycles  workload_ns
=======  =========  ==========  ===============  ===========
115 MHz      8.696     114,128           19,849  992,457.089
130 MHz      7.692     114,312           17,586  879,287.905
=======  =========  ==========  ===============  ===========

The generated tables of each grade are kept beside this record in
power_release_1_3/ (breakdown_115.rst, breakdown_130.rst), with the
activity tables (activity_115.tsv, activity_130.tsv) and every register
group's power and load rate (groups_115.tsv, groups_130.tsv).

Clock pin of a register
=======================

Sign-off charges a flip-flop's clock pin, in every cycle of its clock, the
Liberty table that has no condition plus the table for D equal to Q,
weighted by the chance of that condition. The chance is taken from the two
pins' probabilities of a one as if they were independent, so for a bit that
is one a fraction p of the time it is p x p + (1 - p) x (1 - p), whether or
not the register loads. The monitor records p for every register bit. Over
the 199 ungated registers whose outputs never switch, the median ratio of
sign-off's internal power to this model is 0.9994 at 115 MHz and 0.9995 at
130 MHz, and the model is scaled by it. Of the other registers, 603 at 115 MHz and 698 at 130 MHz draw up to 3% less
internal power than the model gives, 0.001 mW in all, and their clock pin
share is cut to their internal power.

A register on an open clock therefore costs 43.1 fJ a cycle when its value
stands still and 32.4 fJ when its bits are random. The table below gives
the cost per register at each grade. The leaf share is the part of the
driving buffer's power that falls to the register's clock pin by
capacitance, taken as the mean over the 2,279 ungated clk registers. The
plan's figure of about 3.8 uW for pin and leaf together is too low.

=======  ================  ================  ===================
Grade    Pin, value still  Pin, random bits  Leaf share, ungated
=======  ================  ================  ===================
115 MHz           4.96 uW           3.72 uW              1.77 uW
130 MHz           5.60 uW           4.20 uW              2.01 uW
=======  ================  ================  ===================

Power by kind
=============

Every instance falls in one class (192,141 instances, none unclassified),
and the kinds sum to sign-off's total in both grades to within 0.0001%, as
the table below gives in mW.

====================  =========  =======  =======  ======
Kind                  Instances  115 MHz  130 MHz  Share
====================  =========  =======  =======  ======
clock tree and gates      3,152   12.830   14.478   25.1%
register clock pins      10,114   18.094   20.426   35.4%
register data            10,114    8.043    9.078   15.7%
combinational           178,866    8.395    9.476   16.4%
banks                         9    3.796    4.285    7.4%
leakage                 192,141    0.017    0.017    0.0%
total                   192,141   51.174   57.760  100.0%
====================  =========  =======  =======  ======

The clock tree and gates agree with sign-off's own clock group (12.831 and
14.479 mW), and the registers' two shares with its sequential group (26.144
and 29.511 mW). Combinational holds 46,461 logic cells, 1,710 unused spares
and 130,695 fill and antenna cells, the last two with no active power. The
block has 10,114 registers, the plan's 10,110 and the four weak-step flags
of release 1.3, which sit on spare flip-flops and are named here by their
RTL names.

Power by unit
=============

The table below gives each unit's power in mW at 115 MHz by kind, and its
total at 130 MHz. The root clock trees are shared over the units by the
clock pin capacitance below each buffer, and flat cells (repair, hold and
scan enable buffers) go to the unit that drives them.

=================  =====  =====  ==========  =====  =====  =====  =======  =======
Unit               Regs   Tree   Clock pins  Data   Comb.  Banks  115 MHz  130 MHz
=================  =====  =====  ==========  =====  =====  =====  =======  =======
u_bank_array       1,145  3.608       5.117  0.446  0.282  3.796   13.252   14.973
gen_lane[0]        1,354  1.875       2.788  2.290  2.884  0.000    9.839   11.106
gen_lane[1]        1,354  1.604       2.352  1.975  2.453  0.000    8.387    9.468
gen_lane[2]        1,354  1.470       2.351  1.969  2.403  0.000    8.195    9.251
u_capture_writer     493  1.249       2.247  0.127  0.057  0.000    3.681    4.159
gen_gold[0..7]     1,024  0.863       0.829  0.957  0.282  0.000    2.933    3.312
u_decision_unit    1,146  0.781       0.938  0.009  0.001  0.000    1.730    1.956
u_ramp_generator     480  0.645       0.804  0.160  0.004  0.000    1.614    1.824
u_result_stream      522  0.356       0.332  0.002  0.000  0.000    0.690    0.780
u_gold_common         43  0.141       0.164  0.103  0.020  0.000    0.428    0.484
u_config_sync        636  0.135       0.117  0.004  0.001  0.000    0.257    0.273
u_ring_node          559  0.059       0.043  0.001  0.000  0.000    0.103    0.104
other                  4  0.041       0.012  0.001  0.009  0.000    0.063    0.071
=================  =====  =====  ==========  =====  =====  =====  =======  =======

Other holds both reset synchronizers, the top level's own cells and four
root buffers that drive nothing (0.029 mW at 115 MHz). Leakage has no
column of its own but is in the totals, at most 0.003 mW in any unit.

Power by clock group
====================

The clock groups are given in the table below in mW at 115 MHz, with
their total at 130 MHz. Duty is the measured fraction of clk cycles in
which the gate opens. Tree is the gate with the buffers below it and their
nets, and the root tree is the buffers above the gates and the ungated
registers. The table of each of the 79 gates is in breakdown_115.rst and
breakdown_130.rst.

==========================  ======  ======  =======  ======  ==========  =====  =======  =======
Group                       Regs    Duty    Buffers  Tree    Clock pins  Data   115 MHz  130 MHz
==========================  ======  ======  =======  ======  ==========  =====  =======  =======
clk ungated                  2,279  1.0000        0   0.000      10.143  1.021   11.163   12.616
clk root tree                    0  1.0000      713   7.426       0.000  0.000    7.426    8.396
gen_lane[0] lane clock         928  0.7287      237   1.760       2.666  1.793    6.219    7.020
gen_lane[1] lane clock         928  0.6090      251   1.486       2.232  1.556    5.273    5.953
gen_lane[2] lane clock         928  0.6090      227   1.350       2.230  1.570    5.150    5.814
pass totals, three lanes     1,200  0.0006      355   0.007       0.003  1.275    1.285    1.450
Gold run gates, eight          248  0.7268       55   0.549       0.683  0.698    1.930    2.179
other 65 gates               3,535  0.2508    1,205   0.157       0.080  0.129    0.366    0.401
ring_clk, tree and ungated      68  1.0000       30   0.093       0.057  0.002    0.153    0.153
total                       10,114            3,073  12.830      18.094  8.043   38.966   43.982
==========================  ======  ======  =======  ======  ==========  =====  =======  =======

The duty of the other 65 gates is at most 0.2508 (the ring status gate, in
ring_clk cycles), and 63 of them are open in fewer than 1% of cycles.

The clock tree is built of small leaf clusters. Its 2,497 leaf buffers drive
about four sinks each and draw 4.45 mW of internal power at 115 MHz, and
the 576 buffers above them draw 2.43 mW (breakdown_115.rst, clock buffers).
The pass totals draw data power although they load once a pass, because
their D pins follow the accumulators in every cycle.

Phases
======

The phases are taken from events that the testbench sees or the block
makes. Configuration, with both resets, runs from the start to the first
FFT beat that the block accepts. The fill runs from there to the first step
start (the decision unit's start_step). The search runs to the acceptance of
the twelfth result record, and the idle tail to the end of the run. The
table below gives the first clk cycle of each phase, its length and the
clock power in it (tree and register clock pins, from the gates' duty in the
phase). The power of data, logic and banks cannot be split by phase,
because sign-off's window is the whole run.

=============  =========  ==========  =========  =========  ==========  =========
Phase          115 first  115 cycles  115 clock  130 first  130 cycles  130 clock
=============  =========  ==========  =========  =========  ==========  =========
configuration          0       1,809     19.235          0       1,993     21.566
fill               1,809      21,597     18.095      1,993      21,597     20.424
search            23,406      83,209     35.676     23,590      83,209     40.301
idle             106,615       7,513     17.975    106,799       7,513     20.288
run                    0     114,128     30.923          0     114,312     34.904
=============  =========  ==========  =========  =========  ==========  =========

The plan gave about 1,400, 24,000, 83,000 and 7,500 cycles. Configuration
ends at 1,809 cycles and the fill takes 21,597. The ring keeps 20 MHz, so
configuration takes 184 more clk cycles at 130 MHz, and the other phases
are the same length in both grades. Search is 72.9% of the run, and outside
it the clock draws 18 to 19 mW at 115 MHz with every lane stopped.

The duty of the gates by phase at 115 MHz is given below. Gates of the same
role are shown by their mean. The ring_clk gates count ring_clk cycles. At
130 MHz the duties differ by less than 0.006 outside configuration, the
largest change being the status gate, which follows ring events and so
opens in a smaller share of the faster clk's cycles.

========================================  =====  =============  ======  ======  ======  ======
Gate                                      Count  configuration  fill    search  idle    run
========================================  =====  =============  ======  ======  ======  ======
gen_gold[*].gen_cell[*].u_clock_gate         24         0.2012  0.0202  0.0000  0.0000  0.0070
gen_gold[*].u_run_gate                        8         0.0000  0.0000  0.9968  0.0000  0.7268
gen_lane[0].u_clock_gate                      1         0.0000  0.0000  0.9994  0.0000  0.7287
gen_lane[1,2].u_clock_gate                    2         0.0000  0.0000  0.8353  0.0000  0.6090
gen_lane[*].u_snapshot_gate                   3         0.0000  0.0000  0.0009  0.0000  0.0006
u_config_sync.u_ring_status_gate              1         0.2984  0.2500  0.2500  0.2502  0.2508
u_config_sync.u_status_gate                   1         0.0420  0.0435  0.0435  0.0435  0.0435
u_config_sync.u_cfg_gate, u_hold_gate         2         0.0056  0.0000  0.0000  0.0000  0.0001
u_decision_unit, six set and cell gates       6         0.0006  0.0000  0.0000  0.0000  0.0000
u_decision_unit step, record, take            3         0.0000  0.0000  0.0004  0.0000  0.0003
u_ramp_generator, 18 gates                   18         0.0000  0.0000  0.0003  0.0000  0.0002
u_result_stream.gen_entry[*]                  7         0.0000  0.0000  0.0000  0.0000  0.0000
u_ring_node.gen_set[*].u_gate                 3         0.0762  0.0000  0.0000  0.0000  0.0012
========================================  =====  =============  ======  ======  ======  ======

Register groups
===============

Every register group, by RTL name and by the gate that clocks it, has its
clock pin, leaf share and data power and its load rate in each phase in
groups_115.tsv and groups_130.tsv. The load rate is the fraction of clk
cycles in which the group's value changes, so it bounds from below the
duty of a gate whose enable is exactly the load condition. The groups with
the most clock pin power at 115 MHz are given below in mW.

=========================================  ===========  ====  =====  =====  ======  ======  ======
Group                                      Clock        Regs  Pins   Leaf   Fill    Search  Run
=========================================  ===========  ====  =====  =====  ======  ======  ======
u_bank_array.bank_data                     ungated       288  1.406  0.499  0.5036  0.0162  0.1071
u_capture_writer.rescaled                  ungated       192  0.858  0.293  0.1600  0.0052  0.0341
u_bank_array.meta_ring                     ungated       144  0.641  0.222  0.0004  0.0016  0.0012
u_bank_array.bank_address                  ungated        81  0.324  0.136  0.4811  0.9968  0.8178
gen_lane[0].lower_i                        lane clock    112  0.308  0.147  0.0000  0.9968  0.7268
u_result_stream.res_tdata                  ungated        64  0.282  0.149  0.0000  0.0001  0.0001
gen_lane[0].upper_q                        lane clock     88  0.243  0.113  0.0000  0.4279  0.3120
u_capture_writer.rewrite_data              ungated        32  0.157  0.048  0.2378  0.0077  0.0506
gen_lane[0].lesser                         lane clock     50  0.153  0.053  0.0000  0.9854  0.7185
u_decision_unit.gold_count                 ungated        30  0.148  0.047  0.0213  0.0000  0.0074
u_capture_writer.beat_data                 ungated        32  0.143  0.064  0.8148  0.0257  0.1729
u_bank_array.rewrite_read_data             ungated        32  0.143  0.051  0.1604  0.0052  0.0341
u_bank_array.gen_bank[7].u_bank.read_data  ungated        32  0.140  0.074  0.0000  0.0052  0.0038
=========================================  ===========  ====  =====  =====  ======  ======  ======

A group's rate counts a change of any of its elements. The rate of each
element of an array (one bank's address, one buffer entry, one hypothesis'
accumulator) is in the activity tables, and the estimates below use it.

Candidate changes
=================

Each candidate puts a group of registers on a new latch-based clock gate
with its test enable, whose enable is the registers' load condition. The
saving is the registers' clock pin power and leaf share times the fraction
of it that the new gate stops (one minus the new duty over the present
one), plus, where the gate also stops output changes that nothing uses, the
registers' output switching that goes. Each new gate is charged 0.0058 mW
(0.0065 mW at 130 MHz), which is what a closed gate of release 1.3 draws
with its share of the tree above it, scaled by the duty of the clock that
it hangs on. The table below gives, for each candidate, the registers, their
load condition in the RTL, which can serve as the enable, and whether the
data of every load is used.

Loads is "same" where the enable is the registers' present load condition,
so that the gate replaces their hold multiplexer and a wrong enable changes
a value. It is "values" where only loads of an unchanged value are dropped,
so the registers still hold what release 1.3 holds in every cycle. It is
"fewer" where loads whose data no output sees are dropped too, so the
registers hold a value that release 1.3 reloaded, and the gate's enable
mutants may survive unless their proof finishes.

=====  =============================  ===========================================================  ======  ==============
ID     Registers                      Load condition and enable                                    Loads   Data used
=====  =============================  ===========================================================  ======  ==============
BA     bank_address[b], 9 x 9         In bank_array.sv, elem_hit[b], rewrite_hit[b], meta_hit[b]   same    every load
                                      or read_hit[b], which is the next bank_enable[b].
BW     bank_data[b], 9 x 32           In bank_array.sv, loaded in every cycle and used only by a   fewer   writes only
                                      write, so the enable is elem_hit[b], or rewrite_hit[b] with
                                      rewrite_write, which is the next bank_write[b].
BR     gen_bank[b] read_data, 9 x 32  In sram_bank.sv, read_pending.                               same    some loads
RR     rewrite_read_data, 32          In bank_array.sv, loaded in every cycle and taken only when  fewer   rewrite reads
                                      the capture writer's read_delay[3] is set, so the enable is
                                      read_delay[2], brought over from capture_writer.sv.
MD     meta_ring, prep and run        In bank_array.sv, meta_ring on prepare, on turning and not   same    every load
       registers, prep_shift,         turned, or on meta_delay[2][b]. prep_valid, prep_write_bank
       max_exponent, valid_flag, 252  and prep_cell on prepare, prep_shift on shift_ready and
                                      max_exponent on turned. The run registers in the step start
                                      branch (read_start, prepare_held, not reading, not lost).
                                      valid_flag on identity_change, burst_switch or block_valid.
ML     meta_delay, meta_pending, 36   In bank_array.sv, loaded in every cycle and changed only by  values  every load
                                      prepare, lost or a meta_hit and in the three cycles after.
RS     rescaled[k], 8 x 24            In capture_writer.sv, read_delay[3] and arrival_count[2:0]   same    every load
                                      equal to k.
CD     beat_data, beat_user, pending  In capture_writer.sv, loaded in every cycle. Used only for   fewer   some loads
       and elem data and address,     an accepted beat (fft_tvalid and fft_tready), an element
       rewrite_data,                  (element, then element_pending), a rewrite write (do_write
       rewrite_address, 171           or do_metadata) and a rewrite port access (do_read,
                                      do_write or do_metadata).
SD     take_delay, acc_delay, 42      In decision_unit.sv and ramp_generator.sv, pulse lines       values  every load
                                      loaded in every cycle. The enable is the input or any stage
                                      set, which is acc_valid with acc_pass_last or acc_step_last
                                      over nine cycles, and mark_valid over six.
SP     read pipe stages 39, ramp      In bank_array.sv, ramp_generator.sv and gold_generator.sv,   fewer   some loads
       engine 78, phase and element   loaded in every cycle and used only while read_hit is set
       delays 72, stream_i and        and for three cycles after, while engine_busy, load_valid
       stream_q 24, Gold x2_bits and  or product_valid is set, while issue_valid or the read pipe
       gold_bits 32                   is live, and while run_valid is set. stream_i and stream_q
                                      must take one load after the pipe empties, so that they
                                      hold zero as in release 1.3.
DJ     judge registers, 60            In decision_unit.sv, loaded in every cycle and used only     fewer   decisions
                                      when judge_valid is set, so the enable is best_last and not
                                      overrun.
DB     best 33, gold_count 30         In decision_unit.sv, best on pass_valid with a first or      same    every load
                                      larger entry, and gold_count on apply_cell with
                                      identity_new, or on state_advance.
RT     res_tdata, 64                  In result_stream.sv, load_output with fill not zero or       same    every load
                                      record_push.
LC     cand_tau, cand_f, cand_jump,   In correlator_lane.sv, loaded on every lane clock and        values  every load
       3 x 48                         changed only after pass_index moves (mark_valid and
                                      mark_pass_last, or step_abort) or a step start loads a new
                                      centre. The enable is those events one and two cycles
                                      later, kept until the lane clock has ticked.
LS     slot_term, 3 x 16              In correlator_lane.sv, phase_valid and phase_slot_first.     same    every load
LM     greater, lesser, their round   In correlator_lane.sv, loaded on every lane clock and used   fewer   sweep only
       bits, metric, pick_metric,     only in the sweep after a snapshot, so the enable is
       pick_rank, 3 x 158             snapshot or any sweep bit (seven cycles a pass).
LR     lane_metric, lane_hypothesis,  In correlator_lane.sv, rank_first, or rank_live with         same    every load
       3 x 28                         even_beats or odd_beats.
LU     upper_i[h], upper_q[h], 3 x    In correlator_lane.sv, loaded on every lane clock and        values  every load
       16 x 11                        changed only when upper_first is set or the hypothesis'
                                      delta_i (delta_q) is not zero, which is the enable of one
                                      gate per hypothesis and part.
LH     ramp_hold, 3 x 16              In correlator_lane.sv, loaded on every lane clock from       values  every load
                                      ramp_phase, which changes only at slot and symbol starts,
                                      so the enable is the lane's slot or symbol marker aligned
                                      to ramp_phase. The estimate takes the measured change rate.
=====  =============================  ===========================================================  ======  ==============

The estimates of both grades are given below in mW. Duty is the fraction of
the registers' present clock pin and leaf power that stays.

==========  ======  =====  =====  ======  =======  =======
Candidate   Loads   Regs   Gates  Duty    115 MHz  130 MHz
==========  ======  =====  =====  ======  =======  =======
BA          same       81      9  0.0920    0.366    0.414
BW          fewer     288      9  0.0076    1.864    2.108
BR          same      288      9  0.0838    1.577    1.783
RR          fewer      32      1  0.0341    0.181    0.205
MD          same      252      5  0.0008    1.490    1.684
ML          values     36      1  0.0009    0.229    0.258
RS          same      192      8  0.0043    1.100    1.243
CD          fewer     171      5  0.0763    0.969    1.095
SD          values     42      2  0.4134    0.147    0.167
SP          fewer     245      5  0.5009    0.684    0.774
DJ          fewer      60      1  0.0001    0.382    0.432
DB          same       63      4  0.0038    0.372    0.421
RT          same       64      1  0.0001    0.425    0.481
LC          values    144      3  0.0034    0.571    0.645
LS          same       48      3  0.0078    0.180    0.203
LM          fewer     474      3  0.0068    1.928    2.176
LR          same       84      3  0.0019    0.289    0.326
LU          values    528     48  0.0687    1.557    1.758
LH          values     48      3  0.0209    0.156    0.176
all same            1,072     42            5.800    6.555
all values            798     57            2.660    3.004
all fewer           1,270     24            6.008    6.789
total               3,140    123           14.467   16.348
==========  ======  =====  =====  ======  =======  =======

The ungated candidates take 1,814 of the 2,279 ungated clk registers, and
the lane candidates 1,326 registers under the lane clocks. LM also stops
the metric adders and comparators behind greater, lesser and metric, which
toggle in every lane cycle in release 1.3, and every "same" candidate drops
a hold multiplexer per register. Neither is counted.

The clock tree and cell sizes give the further estimates below in mW. Only
the first is counted, because the others can only be judged on a trial
layout at 7.692 ns, with hold at the fast corner, the insertion delay and
skew limits and the clock routing rule.

===================================================  =========  =========  =======
Change                                               115 MHz    130 MHz    Counted
===================================================  =========  =========  =======
Four root buffers that drive nothing removed         0.029      0.032      yes
Leaf clusters of about 12 sinks on the next buffer   1.1 to     1.3 to     no
size up, in place of about 4, from the leaf          1.5        1.7
buffers' 4.45 mW (5.02 mW) of internal power
The upper tree's buf_16 and buf_8 one size down      at most    at most    no
where slew allows, a quarter of their 2.38 mW        0.59       0.67
(2.68 mW) of internal power
The 228 sg13g2_sdfrbpq_2 registers as _1             about      about      no
                                                     0.02       0.02
===================================================  =========  =========  =======

The logic is almost all of the smallest drive already, and repair already
aims 0.2 ns above zero, so downsizing gives next to nothing. Of the 228
larger registers, 154 are bank read registers, whose clock pins BR stops
anyway.

Against the targets
===================

Release 2.0 must save 5.17 mW at 115 MHz and 5.86 mW at 130 MHz. The
candidates whose enable is the present load condition alone give 5.80 and
6.56 mW, and with those that drop only loads of unchanged values 8.49 and
9.59 mW, the dangling buffers included. All candidates give 14.50 and
16.38 mW. The measured table therefore shows no shortfall, in contrast to
the design review's estimate of about 4.3 mW, which took 3.8 uW per
register and about 1,200 registers. Each register costs about 6.2 uW
(7.0 uW at 130 MHz) with its leaf share, and 3,140 registers have a load
condition far narrower than their clock.

The margin holds only if the new gates reach sign-off as estimated. The
estimates leave out the buffers that the tree will put below each new gate,
which cost little while the gate is closed, and the shrinking of the root
tree once 1,814 registers leave it. The enables' timing into the gates'
latches at 7.692 ns, the insertion delay and skew with 123 more gates, and
the mutants of the "fewer" enables are all unchecked.

Checks
======

The breakdown fails when the kinds miss sign-off's power_mw by more than
0.1%, when an instance cannot be classified or has no power, and when two
candidates take the same register. Each check was seen to fail on a bad
input. With the power table cut to its first 150,000 lines
(``make power-check``), the script ends as follows.

::

  kinds sum to 23.335 mW against power_mw 51.174 mW (54.4001 %)
  42142 netlist instances have no row in instances_truncated.tsv, such as gen_lane[1].u_correlator_lane._11114_
  power_breakdown.py: FAIL the kinds sum to 23.335 mW, 54.400 % off the report's 51.174 mW

Without the banks' Liberty the nine macros and their clock pins are listed
as unclassified and the run fails, and a candidate table with a second row
on bank_data ends in ``FAIL candidates BW and XX both take
u_bank_array.bank_data[0]``. On the real inputs both grades end as below.

::

  classes: bank 9, clock buffer 3073, clock gate 79, fill and antenna 130695, logic 46461, register 10114, unused spare 1710
  unclassified: none
  kinds sum to 51.174 mW against power_mw 51.174 mW (0.0000 %)
  clock pin energy per cycle: sg13g2_sdfrbpq_1 21.58 + match x 21.52 fJ, sg13g2_sdfrbpq_2 21.59 + match x 21.53 fJ, scaled by 0.9994 from 199 quiet registers
  0 gates have a bound below their measured duty

No gate's measured duty exceeds the bound that sign-off's power of its
quietest register implies, and where that register holds still the two
agree (gen_lane[0]'s clock 0.7287 against 0.7269, gen_lane[1]'s 0.6090
against 0.6080), so the simulation and sign-off's gate-level run see the
same clock activity. The activity table is only written from a run that
ends in BENCH PASS and crosses all four phase boundaries.

Not measured
============

Sign-off gives the power of the whole run only, so data, logic and bank
power are not split by phase. Glitch power is not in sign-off's figure. The
leaf share and the root tree's share by unit are divided by clock pin
capacitance, without the wire to each pin. The Liberty tables are read at
a clock transition of 0.05 ns, and the scale from the quiet registers
absorbs the difference. For DB's gold_count, LU and LH the new duty is the
measured change rate, which the enable can only exceed by the cycles in
which a load keeps the value (upper_first in LU, 72 a run). No RTL was
changed, so no saving here has been measured, and each one is to be
checked by the same breakdown on release 2.0's layout.

Repeating the run
=================

The run is repeated with ``make -f scripts/power.mk``, given release 1.3's
sources (POWER_SOURCES), its final netlist (POWER_NETLIST), each grade's
sign-off report and power table (POWER_REPORT_115, POWER_INSTANCES_115 and
the same for 130) and POWER_RECORD=runs/power_release_1_3. The target
power-activity generates the monitor from the netlist, builds the
testbench with it in the simulator and runs the workload at both periods,
in about 2 minutes. The target power-breakdown writes the tables, and
power-check shows the sum check failing.
