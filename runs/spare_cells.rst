=================================================
Spare cells and release 1.2 of sync_refiner
=================================================

.. sectnum::

Plan
====

Release 1.2 puts spare gates and flip-flops into the base layers of the
release 1.1 block: the same RTL (commit dc31936), the same netlist (byte
for byte release 1.0's), the same frozen outline, limits and both speed
grades. The floorplan document (section Spare cells) derives the mix, the
grid and the reach. The placement stage (flow/sync_refiner/spares.tcl)
builds, from the settings in flow/sync_refiner/setup.tcl alone:

* 66 clusters on a grid of 11 by 6 over the band and one in each of the six
  channels, each of two sg13g2_sdfrbpq_1, two NAND2, two NOR2, two
  inverters, one MUX2, XOR2, AOI21, OAI21 and BUF4, and four sg13g2_tielo;
* eleven gate-only groups per bank along its pin edge, each of one MUX2,
  two NAND2, one inverter and one sg13g2_tielo;

1,719 cells, 144 of them flip-flops, 23,302 um2 (2.29% of the cell area
after scan), listed in build/place/spare_cells.txt and, from the final
layout, in views/sync_refiner_spares.txt.

Closure
=======

The spares were first added after timing-driven placement and left to
legalization, with one gate-only group per bank at the centre of its read
registers. Each later layout changed one thing, for a cause read from the
paths of the one before. Every layout was built from placement on by ``make
final gds PNR_THREADS=8`` (under a minute) and timed by ``signoff run
signoff/sync_refiner_130.toml --only slack,clocks,electrical`` (the first
with the whole timing group and the logic checks) and by ``make
path-classes`` on that run's layout and parasitics. These were trial
runs on working states of the flow before commit 017e173, which holds the
last of them. Their figures at 7.692 ns
are given in the table below.

=====  ============================================  =========  =========  =========  =========  =========
Trial  Change from the one before                    Setup      Bank read  Lanes      Hold       Removal
                                                     (ns)       (ns)       (ns)       (ns)       (ns)
=====  ============================================  =========  =========  =========  =========  =========
1      spares after timing-driven placement,         +0.194     +0.255     +0.194     +0.063     +0.029
       legalized with the rest
2      grid and channel clusters pinned before       +0.224     +0.224     +0.280     +0.076     +0.120
       timing-driven placement; repair sees the
       resets' removal at their synchronizers
3      a bank pad that overshoots its target is      +0.148     +0.148     +0.293     +0.074     +0.119
       taken out again
4      eight groups per bank along its pin edge,     +0.298     +0.314     +0.298     +0.072     +0.126
       pinned before placement; setup repair aims
       0.1 ns above zero
5      setup repair aims 0.2 ns above zero           +0.364     +0.364     +0.389     +0.055     +0.126
6      eleven groups per bank from end to end        +0.369     +0.369     +0.400     +0.073     +0.129
=====  ============================================  =========  =========  =========  =========  =========

Setup is the worst func setup slack at slow; hold the worst hold slack at
fast (func and shift alike); removal the thinnest removal, ``ring_rst_n``
into ``u_reset_sync_ring.stage_second`` in shift at fast in every trial.

* Trial 1 lost 0.25 ns on the lanes against release 1.1: legalization
  pushed lane logic aside around the clusters that fell in the lanes'
  region. Its removal, +0.029 ns, was below release 1.0's +0.032 ns. In
  func the constraints drop the hold relation from each reset port to its
  synchronizer, which releases the reset, but in shift the resets bypass
  the synchronizers and sign-off times that removal from the port, so no
  repair saw it.
* Trial 2 pinned the grid clusters first, so that the placer spread the
  logic around them, and let repair time the resets' removal at the
  synchronizer stages (for repair only; the constraints are unchanged).
  The lanes regained 0.09 ns and the removal rose to +0.120 ns. The bank
  reads now bound: bank 3's clock pin led its registers by 0.188 ns where
  its offset is 0.26 ns. Its pad buffer had overshot the target.
* Trial 3 took out a pad that would overshoot by more than the pin was
  early. That left banks 0 and 1 early, as intended, but bank 3 kept its
  pad and lost more, to +0.148 ns: the tree itself had moved.
* Trial 4 pinned the bank groups before placement too, along each bank's
  pin edge in the rows beyond its read registers, where one group at the
  centre had been about 200 um from the outer registers, and let setup
  repair after the tree and at global route aim 0.1 ns above zero, since
  sign-off read the bank paths up to 0.1 ns below the flow's estimate.
  Every bank lead came within 0.07 ns of its offset.
* Trial 5 raised the repair target to 0.2 ns: every class gained, hold
  stayed above +0.05 ns.
* Trial 6 set eleven groups per bank from 8 um inside each end, because
  with eight the outer read registers lay 31 to 40 um from a group (ten,
  tried in placement only, left 22 to 38 um); every register is now within
  27.5 um of one. It is the committed layout, and
  the sign-off run below repeated its figures.

Checks of the spares
====================

The placed-design check (``make check-floorplan``, scripts/check_floorplan.tcl)
passed all 104 of its items on the placed design of commit 017e173. Its
spare items read as follows.

=================================  ======================================================
Item                               Placed design
=================================  ======================================================
spare plan                         1,719 cells in 72 clusters and 99 bank groups
clusters and bank groups           72 of 72 and 99 of 99 complete, each with its mix
spare list                         1,719 entries, all at their listed place and cell
spare inputs                       3,096 on their own cluster's ties, none floating
spare outputs                      none loaded; no tie net reaches another cell
tie fanout                         8 at most
spares off clock nets and chains   no spare pin on the 81 clock nets, none in a chain or
                                   on the scan enable
largest distance to a cluster      192.4 um (limit 200 um)
read registers to their groups     22.0 to 27.5 um at most per bank (limit 30 um)
registers chained, reached by the  10,110 of 10,110 each, the 144 spare flip-flops aside
enable, clocked
=================================  ======================================================

Its bad cases each failed on their item in the CI run of commit 58b47ab
(``bash .ci/run`` in a fresh clone with an empty home, 11 min 29 s, passed)::

    FAIL  spare inputs tied            3095 on own ties, 1 floating, 0 on other clusters, 0 off ties, spare_r2c05_nand0/A
    FAIL  spare clusters               71 of 72 complete, r2c05 lacks 17 of 17
    FAIL  registers chained            10109 of 10110, 144 spare flip-flops aside

The four-state reset run of the netlist (``make check-reset-x-netlist``)
read ``144 spare flip-flops checked, 144 listed, 0 not 0`` and ``RESET X
PASS`` on the placed netlist in CI and on the final netlist in ``make
signoff-run``; its bad case, with one spare flip-flop's reset tied high,
ended ``RESET X FAIL`` on ``spare flip-flop spare_r2c05_dff1: Q is x``.
The scan shift compared 11,192 bits with none wrong on both netlists, and
its bad case of crossed chains 694 wrong. The RTL's own four-state reset
run (``make sim-reset-x``) passed in CI; it has no spares.

Sign-off's equiv check proved the 75 outputs and the 10,110 registers of
the synthesized netlist in the final one. The 144 spare flip-flops have no
counterpart there and are not compared; LVS compared 192,141 instances
against 191,404 in release 1.1.

Spare reach
===========

``make path-classes`` on the 130 MHz sign-off run's layout and parasitics
(build/signoff/full_130) gives the cost of a spare gate against its
distance and, for each path class, the reach at its worst slack and the
endpoints below 1 ns of slack that have a spare MUX2 or NAND2 within the
reach of their own slack. The cost model is given in the floorplan
document (section Spare cells), and the figures are given in the table
below.

================  ==========  ==========  ===========  ========  ==========  ===========================================
Class             Worst (ns)  MUX2 reach  NAND2 reach  < 1 ns    With spare  Worst case
================  ==========  ==========  ===========  ========  ==========  ===========================================
bank read         +0.369      63 um       87 um        288       288         read_data[2] of bank 0, NAND2 22 um away
lanes             +0.400      73 um       95 um        312       309         lane 2 metric[0][24] at +0.436 ns: nearest
                                                                             MUX2 144 um away, 0.164 ns short
from ports        +0.585      138 um      148 um       61        61
reset recovery    +0.699      181 um      180 um       16        16
decision unit     +0.755      202 um      196 um       20        20
ramp generator    +0.994      296 um      265 um       3         3
================  ==========  ==========  ===========  ========  ==========  ===========================================

Three lane endpoints out of 312 below 1 ns have no spare within reach of
their own slack: a change on those paths would first have to gain slack
elsewhere on the path. Every other endpoint of every class has one.

Release 1.1 against the layout with spares
==========================================

The figures of the layout with spares come from ``make signoff-run
SIGNOFF_FLAGS=--record`` on the build of commit 017e173 (views of commit
58b47ab), run at commit b988ae8: ``SIGNOFF PASS`` for both configurations
with 30 checks passed, not applicable frozen, levels, faults and record,
in 67 min; every own check passed. Those of release 1.1 come from the same
command in the release run of commit 33c3e71 (run record "Release 1.1 of
sync_refiner"), read from its report.json files. The clock figures with
sign-off parasitics come from the clock check of ``make latency-table`` on
each run's layout and parasitics, the density around the clusters from
``make spare-density`` at the same 171 places in both placements.

=============================================  ===========================  ===========================
Figure                                         Release 1.1                  With spares
=============================================  ===========================  ===========================
cells after synthesis                          49,016                       49,016
cells in the final layout (sign-off count)     59,678                       61,439 (1,719 spares)
cell area                                      1,132,207 um2                1,156,783 um2
utilization of the core, macros included       55.55%                       56.29%
placed density around the clusters, mean/max   44.0% / 72.8%                49.5% / 72.7%
wire length                                    3,497,795 um                 3,558,965 um
115 MHz setup, func, slow / typ / fast         +1.351 / +2.529 / +3.098 ns  +1.372 / +2.577 / +3.141 ns
115 MHz setup, shift, slow / typ / fast        +7.744 / +8.120 / +8.321 ns  +7.660 / +8.091 / +8.314 ns
130 MHz setup, func, slow / typ / fast         +0.348 / +1.526 / +2.095 ns  +0.369 / +1.574 / +2.138 ns
130 MHz setup, shift, slow / typ / fast        +6.741 / +7.117 / +7.318 ns  +6.657 / +7.088 / +7.311 ns
hold, func, fast / typ / slow (both grades)    +0.064 / +0.154 / +0.287 ns  +0.073 / +0.144 / +0.285 ns
hold, shift, fast / typ / slow (both grades)   +0.064 / +0.154 / +0.287 ns  +0.073 / +0.144 / +0.285 ns
removal, shift, fast / typ / slow              +0.037 / +0.072 / +0.135 ns  +0.129 / +0.205 / +0.353 ns
removal, func, fast / typ / slow               +0.445 / +0.741 / +1.302 ns  +0.240 / +0.404 / +0.724 ns
clk skew, sign-off RC, slow / typ / fast       0.499 / 0.311 / 0.216 ns     0.464 / 0.309 / 0.216 ns
clk skew, own check, slow / typ / fast         0.495 / 0.317 / 0.214 ns     0.447 / 0.292 / 0.199 ns
clk insertion, sign-off RC, slow / typ / fast  1.869 / 1.205 / 0.838 ns     1.751 / 1.136 / 0.781 ns
bank pins' lead, slow / typ / fast             0.290-0.435 / 0.186-0.266 /  0.321-0.402 / 0.199-0.258 /
                                               0.127-0.178 ns               0.133-0.176 ns
power at the workload, 115 / 130 MHz           51.09 / 57.67 mW             51.17 / 57.76 mW
IR drop VDD / VSS, 115 MHz                     0.037% / 0.041%              0.040% / 0.047%
IR drop VDD / VSS, 130 MHz                     0.042% / 0.046%              0.045% / 0.053%
current density, worst ratio (130 MHz)         0.132, Metal1                0.120, Metal1
padded cells kept clear (rule report)          8,566 of 8,566               8,466 of 8,466; no spare of
                                                                            a padded master
clock trunk on Metal4 / Metal5                 80,815 / 88,093 um           76,535 / 85,248 um
shapes on reserved Metal5 tracks               0 of 48,490                  0 of 48,261
DRC markers, LVS, antenna nets                 0 of 862 rules, clean, 0     0 of 862 rules, clean, 0
rtl check, registers proved                    9,907 of 10,110              9,907 of 10,110
=============================================  ===========================  ===========================

In release 1.1 the thinnest check of the block was the removal of
``ring_rst_n`` at ``u_reset_sync_ring.stage_second`` in shift at fast
(+0.037 ns); the worst-paths record then counted it under hold. It is now
+0.129 ns, and the thinnest check of the block is the hold of
``u_decision_unit.step_abort`` into the scan input of lane 1's
``cand_tau[9]`` at fast, +0.073 ns in both modes, above release 1.0's
+0.032 ns. The removal in func lost 0.2 ns and stays far above any other
figure. The slow skew is 0.035 ns smaller: the largest bank lead at slow is
0.402 ns (bank 1, offset 0.39 ns), where it was 0.435 ns.


Release 1.2
===========

Release 1.2 is commit ecefb99. The repository was cloned afresh at that
commit, with an empty build folder, and three commands were run in it:

::

   make signoff SIGNOFF_FLAGS=--record PNR_THREADS=4 SIGNOFF_THREADS=7
   signoff run signoff/sync_refiner.toml --release --out build/signoff/release -j 4
   signoff run signoff/sync_refiner_130.toml --release --out build/signoff/release_130 -j 4

``make signoff`` synthesized the RTL, rebuilt every layout stage to the
final DEF and GDS, built the hand-off views, ran the sign-off command with
``--record`` for each configuration, one after the other, and then the own
checks. It took 176 minutes of wall time, on a machine that also ran the two
release runs and a CI run for part of that time, and ended with both verdicts below. Every own
check passed (scan shift 11,192 bits with none wrong, four-state reset of
the netlist with its 144 spare flip-flops, clock insertion delay and skew
at three corners, DC current density), and the figures that it wrote to
runs/signoff.csv equal those committed, so the checkout stayed clean. Its
final DEF is byte for byte the one that the runs named in the section
Release 1.1 against the layout with spares judged (SHA-256
4b37d1f27ec27c01), and its views equal those committed in views/.

::

   SIGNOFF PASS sync_refiner: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS sync_refiner_130: 30 passed; not applicable: frozen, levels, faults, record

The two release runs were started together on the same build folder once
the hand-off views were built, while the recording runs were still going,
with four jobs each so that the machine was not oversubscribed. They read
the same committed files and the same built layout. Their verdicts were:

::

   SIGNOFF PASS sync_refiner: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS sync_refiner_130: 31 passed; not applicable: frozen, levels, faults

They took 3,423 s and 3,374 s. signoff/pending is empty and the rule
report is clean. The summary lines of all four runs are kept in
runs/excerpts/signoff_release_ecefb99.txt. Every figure of the section
Release 1.1 against the layout with spares, which came from the build of
commit 017e173, was given again by this run: the recorded figures of both
configurations are the same, and so are the layout and the views.

The CI run (``bash .ci/run``) passed in a fresh clone of the same commit
with an empty home and ``CI_THREADS=4`` in 23 min 49 s, on a machine that
was running two sign-off runs at the same time.
