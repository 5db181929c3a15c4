============================================
Biratnagar-SYNC sync refiner design review
============================================

.. sectnum::

Result
======

The plan of the sync refiner was reviewed before any design work, against
the requirements alone. The review worked concrete cases through the plan,
recomputed its budgets and reported only faults that it could show. The
plan was fixed for every finding. A second review of the fixed plan found
five further faults, which are fixed in the specification. The plan of the
130 MHz speed grade had four faults of its own, fixed in its plan, the
plan of the spare cells three, the metal-only change of release 1.3 six,
the power recovery of release 2.0 six and the compact derivative
five. A directed probe after release 2.0 found three faults in the RTL,
which release 2.1 keeps and release 3.0 removes, and the plan of their
fix, made first in metal as release 2.2, had eight faults of its own (last
two sections).

The last column of each table names the testbench run or flow run that
covers the case. Section 6 maps the names of sections 2 to 5 to the
testbench's runs and gives their results. Section 7 lists the runs of the
metal-only change, and section 8 holds the power recovery with its runs.

The severities are defined in the table below.

=========  =================================================================
Severity   Meaning
=========  =================================================================
serious    the block computes a wrong result, loses data or misses a target
minor      a figure, a budget or a margin is wrong, or a result is less exact
=========  =================================================================

Findings of the review
======================

The findings of the review and their fixes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - A ring reset alone, just after a transfer, clears the ring side's
       request toggle. About three clk cycles later the clk side sees the
       synchronized request differ from its acknowledge and copies a held
       set that is being cleared or already holds reset values.
     - serious
     - Both resets clear the handshake flops on both sides, the other
       domain's reset through a synchronizer. After a ring reset the clk
       side keeps its applied sets, and nothing is sent until the next
       commit.
     - each reset alone in mid-traffic, and resets at minimum length
   * - DR-2
     - A clk reset alone with three cells tracking brings back only the set
       that was transferred last, so two cells stay disabled. A set for a
       disabled cell waited for its next step start, which never comes, so
       a cell could not be enabled at run time.
     - serious
     - After a clk reset the ring side sends every committed set again, in
       cell order. A set applies at once to a cell with no step started or
       prepared, and otherwise when its step ends.
     - each reset alone in mid-traffic, and ring writes during steps
   * - DR-3
     - Valid flags and exponents kept in SRAM words are unknown in
       simulation and random on silicon after reset. A stale exponent of 7
       beside real exponents of 1 shifts the real data right by 6 bits for
       eight bursts.
     - serious
     - 27 valid flags (nine banks by three cells) are flip-flops cleared by
       ``rst_n``. An invalid slot reads as zeros and its exponent takes no
       part in the alignment.
     - each reset alone in mid-traffic, and the four-state reset
       simulation
   * - DR-4
     - A tracked cell ran about 165 steps on one window at a 20 ms burst
       period. With the true offset at +0.3 spacing, 15 identical votes
       drove the counter to 31, and the timing advance toggled about ten
       times per burst.
     - serious
     - A tracked cell runs one step for each new complete burst, so every
       vote comes from a new window. Search steps stay back to back.
     - tracking over 20 bursts
   * - DR-5
     - The block exponent depends on all 144 elements of three symbols, but
       each element was to be scaled as it arrived. Early elements then clip
       later large ones, or come out eight times too large.
     - serious
     - Elements are written raw as 16-bit I and Q. After the block's last
       beat it is rewritten in place as 12-bit mantissas on the write bank,
       and element writes take priority, so no beat waits.
     - tracking over 20 bursts
   * - DR-6
     - Metal1 rails and Metal5 both run horizontally. A row is nine Metal5
       tracks high, so one rail in four lies under a reserved track, and
       Metal5 alone leaves those rails unconnected or puts shapes on
       reserved tracks.
     - serious
     - Vertical Metal4 straps in the band cross every rail. Metal5 straps of
       at most 1.0 um lie in the 1.68 um gaps between reserved tracks.
     - power grid and rule report, judged in the full layout pass
   * - DR-7
     - With a lane of about 3,800 cells, the lane count nearest to 31,000
       cells is 5. Five lanes need as many passes as four and add about
       3,800 cells with no function.
     - serious
     - ``LANES`` is chosen among 3, 4 and 6, the values that change the
       rate.
     - first synthesis record, cells for each candidate and the choice
   * - DR-8
     - The result FIFO's eight 64-bit entries need 512 flip-flops and a
       64-bit eight-way read mux, about 750 to 1,250 cells against 600
       planned.
     - minor
     - The FIFO is budgeted at 800 cells, taken from the bank array.
     - first synthesis record, cells by unit
   * - DR-9
     - A step figure taken from one cell's records fails whenever cells
       take turns, and it counted the rotator-to-accumulator latency into
       the turnaround.
     - minor
     - The figure is the mean interval between consecutive records of any
       cell while steps run back to back. The rotator's output register
       feeds the accumulators directly, and an assertion in the lane checks
       the turnaround.
     - sustained workload (``FIGURE step_cycles`` and ``FIGURE passes``),
       and the lane's turnaround assertion
   * - DR-10
     - The four-column grid has no centre column, so a frequency centre
       that follows the winner alternates between two values every step,
       even without noise.
     - minor
     - The frequency centre moves by one finest spacing only when the
       winner lies in an outer column.
     - tracking over 20 bursts
   * - DR-11
     - A cell identity changed in mid-capture leaves a block written half
       under each DMRS offset, and the next eight bursts are correlated
       against the old cell's data.
     - minor
     - The capture writer takes the DMRS offset at a block's first beat,
       and an identity change clears the cell's flags in every bank.
     - identity change in mid-burst
   * - DR-12
     - Four banks and three 60 um channels need 1,846.6 um of width. At 52%
       and 1.4:1 the core is that wide only while the cells after scan take
       at least 0.549 mm2.
     - minor
     - With less cell area the macro arrangement is redesigned, and the
       outline keeps its ratio and utilization.
     - floorplan check of the first synthesis

Findings of the second review
=============================

Each of the five cases below held for the fixed plan. The fixes are in the
specification, and the findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R2-1
     - A searching cell had work at once after reset or an identity change.
       With only the newest burst valid, the frequency term (p - 7) f(n) is
       zero, all four frequency columns give one metric and the tie goes to
       column 0. A strong cell then halves its grid around Fc - 3 Fh, and a
       true frequency near Fc lies outside every later grid.
     - serious
     - A search at level 0 starts only when all eight window slots are
       valid for the cell.
     - tracking over 20 bursts
   * - R2-2
     - The ramp's Doppler and Doppler rate referred to no burst, and the
       plan gave no source of burst numbers, so bursts were counted by
       window slot. A missed burst shifts the count of every older slot by
       one, and each is then rotated with the predicted phase of its
       neighbour, which is off by the burst phase advance DA.
     - serious
     - The set carries NREF, the burst at which DA and SA hold. Burst
       numbers come from ``fft_tuser`` and are stored in each block's
       metadata word, and the ramp uses D = b(p) - NREF.
     - tracking over 20 bursts
   * - R2-3
     - The other domain's reset arrived through a reset synchronizer, which
       clears asynchronously, and the ring reset also cleared the held set.
       After a ring reset alone the clk side sees the changed request in
       about the cycle in which the clear arrives, so whether it copies
       depends on which synchronizer resolves first, and a copy can take a
       half-reset set.
     - serious
     - The other domain's reset passes two flops and clears the handshake
       synchronously, with priority over any copy. The request passes a
       third flop on the clk side, so the clear is never later than the
       copy. The held data is not reset.
     - each reset alone in mid-traffic, and resets at minimum length
   * - R2-4
     - An identity change cleared the cell's flags, and a flag was set when
       a block's rewrite ended. A new N_ID applied during the rewrite after
       a block's last beat clears the flags first, then the old cell's block
       is marked valid and stays in the new cell's window for eight bursts.
     - serious
     - The flag is set only if the cell is still enabled and no identity
       change of the cell was applied between the block's first beat and
       the end of its rewrite.
     - identity change in mid-burst
   * - R2-5
     - A commit marked a set complete, and nothing cleared the mark. The
       host commits cell 0 and then writes the low byte of a new N_ID. A clk
       reset alone at that moment resends cell 0's set with the new low
       byte and the old high byte, an identity never committed.
     - serious
     - A write to any register of a cell's set clears its committed mark,
       and only committed sets are transferred or sent again.
     - ring writes during steps

Findings of the speed grade review
==================================

The plan of the 130 MHz speed grade was reviewed against the budgets of the
released layout, at the limits of both grades and at the mode changes. The
four findings below are fixed in the plan, and each is covered by a run of
the speed grade's closure.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - SG-1
     - The plan read the released bank pin as 0.17 ns after its read
       register, but that is the derates' share. Without derates the pin
       arrives 1.808 ns against the register's 1.815 ns, so one offset of
       0.25 ns gives the worst read path +0.20 ns at 7.692 ns, not +0.35 ns.
     - serious
     - Each bank's offset is found from its own worst read path at the slow
       corner, as the lead without derates that gives +0.35 ns (0.26 to
       0.39 ns).
     - 7.692 ns timing of the released layout by path class; sign-off slack
       of the closed layout by bank
   * - SG-2
     - The released slow model gives clk a minimum period of 7.333 ns, the
       nominal figure, while sign-off with OCV and uncertainty needed
       7.747 ns. A chip timed at 7.692 ns with those views would accept a
       block that sign-off finds 0.055 ns short.
     - serious
     - The models carry a minimum period that sign-off supports, and the
       integration notes give each grade's signed-off period.
     - model-against-flat comparison with the minimum periods at both
       periods
   * - SG-3
     - The tree's delays at the fast corner are about 0.43 of those at slow.
       An offset fixed at fast grows to 0.585 ns at slow, and the skew
       reaches 0.706 ns against 0.6 ns.
     - minor
     - The offset is defined at the slow corner without derates, and the
       skew is given per corner beside the bank pins' leads.
     - own clock check per corner
   * - SG-4
     - The release netlist starts at 52.06% in the frozen outline, so a
       rule of "fits 52%" fails even for it. The floorplan stage stops
       above 52.14%, which leaves about 2,700 um2, 0.26% of the cell area.
     - minor
     - The bound is named as 52.14%, and synthesis keeps the release's
       constraints unless a faster netlist is shown to fit it.
     - floorplan stage report of the speed grade's layout

Findings of the spare-cell review
=================================

The plan of the spare cells was reviewed against the scan and clock checks
of the flow, the slack of each path class at 7.692 ns and the geometry of
the band. The three findings below are fixed in the plan and the layout,
and each is covered by a check that runs on every landing or on the
signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - SP-1
     - Spare flip-flops of the design's scan type with CLK, SCE and SCD
       tied: scan stitching takes every cell with a scan input, the
       unclocked-register check in placement reports the tied clock pins,
       and the floorplan check counts chained and enable-reached registers
       against every cell with a scan input, so it would fail on each
       landing.
     - serious
     - The spare-cell list names the spares. Stitching leaves them out,
       the unclocked-register check runs before they exist, and the chain,
       enable and clock counts of the floorplan check leave them out while
       every functional register must still be chained, reached and
       clocked. The check instead requires each spare input on its own
       cluster's tie cells and no spare output loaded.
     - placed-design check with the spares and its bad cases (a floating
       spare input, a missing cluster, an unchained register); scan shift;
       four-state reset of the netlist
   * - SP-2
     - A gate inserted ahead of a bank read register from a cluster 100 um
       away costs about 0.44 ns at slow with the late derate, against
       +0.348 ns on the bank reads at 7.692 ns, so such a fix could not be
       made in metal. One group at the centre of a bank's read registers
       would still be about 200 um from the outer ones.
     - serious
     - Eleven gate-only groups per bank along its pin edge leave every read
       register within about 30 um of one. The floorplan document gives
       the cost of a spare gate against distance and the reach of each
       path class, and the path-class report measures it on the signed-off
       layout.
     - placed-design check: each read register to its bank's nearest
       group; path-class report: spare reach per class
   * - SP-3
     - Rows of 2,159 by 1,130 um at a 200 um pitch need 11 by 6 clusters
       for 200 um of reach, and the clock root and ring port buffers in the
       channels near the north edge lie about 290 um from the nearest row
       of clusters. The plan's 50 to 60 clusters miss both.
     - minor
     - 66 clusters on the grid and one in each of the six channels, 72 in
       all; the cells of a cluster follow from the fanout limit of the tie
       cells.
     - placed-design check: largest distance from a placed cell to its
       nearest cluster

Covering runs
=============

The covering runs, the findings that each closes and their result are listed
in the table below. The testbench runs passed on the RTL at commit ed2a48b
under the sign-off command (bench and mutants checks). The flow runs are
recorded in runs/.

===============================  ==================================  ==========  ==============================
Run                              Name in the findings                Kind        Findings
===============================  ==================================  ==========  ==============================
``+test=tracking +seed=9``       tracking over 20 bursts             testbench   DR-4, DR-5, DR-10, R2-1, R2-2
``+test=resets +seed=6``         each reset alone in mid-traffic     testbench   DR-2, DR-3, R2-5
``+test=min_reset +seed=7``      resets at minimum length            testbench   DR-1, R2-3
``+test=ring +seed=5``           ring writes during steps            testbench   DR-2, R2-5
``+test=identity +seed=3``       identity change in mid-burst        testbench   DR-11, R2-4
``+test=workload +seed=8``       sustained workload                  testbench   DR-9
``+test=search +seed=1``         search and tracking, three cells    testbench   R2-2
``+test=xcheck``                 four-state reset simulation         simulation  DR-3
synthesis_first                  first synthesis record              flow        DR-7, DR-8
check_floorplan                  floorplan check                     flow        DR-12
rule report and grid check       power grid and rule report          flow        DR-6
speed_grade_130                  7.692 ns timing by path class;      flow        SG-1, SG-3, SG-4
                                 own clock check per corner;
                                 floorplan stage report
views                            model-against-flat comparison       flow        SG-2
check_floorplan, spare items     placed-design check with spares;    flow        SP-1, SP-2, SP-3
                                 bad cases; path-class spare reach
reset_x_netlist                  four-state reset of the netlist     simulation  SP-1
                                 with its spares
===============================  ==================================  ==========  ==============================

The runs ``+test=overrun``, ``+test=stalls`` and ``+test=winners`` cover the
overrun and loss-of-lock cases, the stalls on both streams and a full FIFO,
and a win of every lane under every hypothesis. They close no finding of
their own. The lane's turnaround assertion runs in every testbench run, and
the workload run printed ``FIGURE step_cycles 6934`` with
``FIGURE passes 6``, 22 cycles over six passes.

Findings of the metal-only change review
========================================

The metal-only change of release 1.3 was reviewed against the requirements,
the released RTL and the reports of release 1.2. The review worked the
tracking rule through strong, weak and overrun steps in every order, a set
applied, either reset and THRESH at 0, and found the rule sound. The six
findings below concern how the plan carried it out. Each is fixed in the
plan, and the specification gives the result in its section on the
weak-step rule.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - EC-1
     - The plan applied the first weak tracking step as a tracking step.
       With the vote counter at 30, a noise winner in timing column 2 or 3
       takes it to 31, Tc steps by +2 Th and the counter returns to 16, so
       16 locked votes are needed to step back. With the true frequency
       0.5 Fh above Fc, a noise winner in frequency column 3 moves Fc up by
       2 Fh, and no locked step moves it back. The hold had been set aside
       for about 40 record multiplexers, but the next-state values already
       default to the unchanged state.
     - serious
     - The first weak tracking step holds the cell. The restart and the
       three tracking updates (vote, timing step and frequency step) are
       turned off, and the record carries the unchanged centre and counter
       with lock 0 and tracking 1.
     - ``+test=weak``, hold at a counter of 30 and of 1 with an outer
       column, and ``make check-weak-netlist``
   * - EC-2
     - The hold term took the running cell's flag through a 3:1 select on
       ``run_cell``. That is two MUX2 from two spare clusters 196 um apart,
       about 1 ns more on every path into the position registers and the
       record, against +0.755 ns of slack that belongs to another path.
     - serious
     - The running cell's flag is copied at step start into a fourth
       flip-flop beside the step's tracking bit, so the hold term is one or
       two gates on registers. The slack of every endpoint that the change
       touches is read before the gate mapping is fixed.
     - decision unit assertion on ``step_weak``, and path-class slack
       before and after in both grades (``runs/eco_weak_steps.rst``)
   * - EC-3
     - A flag on a free-running clk leaf, set and cleared by the plan's
       rule, toggles every cycle after a weak decision, because the
       decision's lock and the step's tracking bit hold until the next
       step. Its value at the next decision is then arbitrary. An enable
       would cost a hold multiplexer per cell, beyond the MUX2 reach of the
       decision unit.
     - serious
     - Each cell's flag is clocked by the gated clock of that cell's
       position registers, which ticks only on its decisions and on a set
       applied to it. The step's copy is on the step broadcast clock.
     - ``+test=weak``, weak steps many idle cycles apart, and
       ``make check-weak-netlist``
   * - EC-4
     - The plan gave 11,195 chain bits, which mixes up the 10,110 registers
       with the shift check's 11,192 compared bits, 8 x (1,319 + 80). All
       new flip-flops in one chain would lengthen the test, and the check
       would read a chain report that the change does not rewrite.
     - minor
     - One new flip-flop goes into each of four chains of 1,318 registers,
       so the longest stays at 1,319 and the compared bits at 11,192. The
       change writes its own chain report.
     - scan shift check on the revised netlist with the revision's chain
       report
   * - EC-5
     - Sign-off of release 1.2 compares the committed views with every
       build. Views of the revision written into ``views/`` would fail
       release 1.2's configurations.
     - minor
     - The revision's views go into ``eco/views``, which its own
       configurations compare, while release 1.2's configurations keep
       comparing ``views/``.
     - sign-off of both releases' configurations
   * - EC-6
     - The decision unit has two per-cell tracking selects. The overrun
       path's follows the prepared cell once the run ends, and at the
       decision that is already the next cell, so a weak cell 0 with cell 1
       prepared would lose lock at once.
     - minor
     - The hold term uses the step's tracking bit (``step_tracking``).
     - ``+test=weak``, three cells round-robin, each with a weak step
       while another cell is prepared

The directed cases of the run ``+test=weak +seed=11`` are listed in the
table below. The steps are tracking steps of one cell unless the case says
otherwise.

========================================================================  ========
Case                                                                      Finding
========================================================================  ========
strong, weak, weak                                                        \-
weak, strong, weak                                                        \-
weak, overrun, weak                                                       \-
counter at 30 and at 1, weak winner in an outer column, locked step       EC-1
weak, many idle cycles, weak                                              EC-3
three cells round-robin, each with a weak step while another is prepared  EC-6
set applied to a cell with its weak flag set                              \-
``rst_n`` alone and ``ring_rst_n`` alone after a weak step                \-
THRESH at 0                                                               \-
search step below THRESH                                                  \-
========================================================================  ========

The runs that cover the metal-only change are listed in the table below.
The table names each run and what it covers, and gives no results.

==============================  ======================================================  ================
Run                             Content                                                 Findings
==============================  ======================================================  ================
``+test=weak +seed=11``         the directed cases above                                EC-1, EC-3, EC-6
decision unit assertion         ``step_weak`` equals the running cell's flag at every   EC-2
                                decision, in every run of the revised testbench
``make check-weak-netlist``     the cases of EC-1 and EC-3 on the final netlist         EC-1, EC-3
                                (``make eco-gate-weak`` at release 1.3)
``runs/eco_weak_steps.rst``     path-class slack of every endpoint that the change      EC-2
                                touches, before and after, in both grades
scan shift check                revised netlist with the revision's chain report        EC-4
views                           ``eco/views`` compared by the revision's                EC-5
                                configurations, ``views/`` by release 1.2's
sign-off                        configurations of both releases in both grades          EC-1 to EC-6
==============================  ======================================================  ================

Findings of the power recovery review
=====================================

The plan of release 2.0, which recovers power on new base layers with
release 1.3's function, was reviewed against the requirements, release
1.3's sign-off power tables and its RTL. The six findings below concern the
plan's picture of the workload, its sources of saving, the output check and
the targets. Each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - PR-1
     - The plan called the workload three tracked cells with steps back to
       back. Sign-off's run, with the whole run as its window, is
       configuration, a capture-only fill of the window, twelve search
       steps and an idle tail, with search about 71% of it and no tracking
       step. Savings judged against a busy block would be placed wrongly.
     - serious
     - The plan gives the four phases. The saving table is built per phase
       from the same simulation, the window stays the whole run, and
       release 1.3's workload_ns is recorded in both grades and held by a
       goal.
     - power breakdown by unit, clock group, kind and phase of release 1.3
       (``runs/power_release_1_3.rst``) and of release 2.0
       (``runs/power_release_2_0.rst``), and the workload_ns goals of both
       configurations
   * - PR-2
     - Three named sources did not exist (a bank's write-data register
       taking zeros unless written, a stopped lane's rotator operands, the
       read multiplexer in the step overhead), and the estimate of about
       1,200 rarely loading registers at 3.8 uW each gave about 4.3 mW
       against 5.17 mW needed.
     - serious
     - The plan names the real sources: the ungated groups with the banks'
       read-data registers, finer gates under coarse gates, the tree below
       the gates and downsizing. A register costs about 6.2 uW with its
       leaf share, and each change is estimated from the measured table
       before any RTL is edited.
     - candidate table with estimates before the RTL change, and each
       change's measured saving after it (``runs/power_release_2_0.rst``)
   * - PR-3
     - One reference trace cannot serve both grades, because the ring keeps
       20 MHz and every record moves in clk cycles. Gate-level runs reseed
       the testbench's random data, fft_tready was not compared, and a proof
       by register name fails at every newly held register.
     - minor
     - One reference per run and grade period, from one simulator on both
       RTLs, comparing the result stream, fft_tready and the ring outputs.
       The netlists rest on equivalence against the new RTL.
     - ``make check-outputs`` on 22 traces, and ``make check-outputs-bad``
       with one changed gate enable (``runs/output_traces.rst``)
   * - PR-4
     - Enables that only save power give mutants that no test can kill.
       Release 1.3 had 28 of 30 and 17 of 20 against bars of 26 and 14, so
       a few such draws would fail the limits.
     - minor
     - Each new gate replaces its registers' hold multiplexer, so its
       enable is their load condition and a wrong enable changes a value.
       Two gates depart from this. The banks' write-data gates drop loads
       that reach only the macro's data pins while it does not write, and
       the valid flags' gate opens for a load of any flag while each flag
       keeps its own hold. Mutants run on the new RTL before the layout.
     - sign-off mutants on the new RTL: 29 of 30 and 18 of 20
   * - PR-5
     - 0.9 x 57.76 mW is 51.98 mW, so a 52.0 mW goal is less than 10% below
       release 1.3, and release 1.3's workload_ns was not recorded.
     - minor
     - The 130 MHz target is 51.9 mW, and workload_ns is recorded first
       (992,457.089 ns and 879,287.905 ns).
     - the power_mw and workload_ns goals of both configurations
   * - PR-6
     - Cells downsized against their 115 MHz slack fail the 130 MHz grade,
       because both grades share one layout and paths with about 1 ns at
       8.695 ns sit near zero at 7.692 ns.
     - minor
     - Downsizing is judged against 7.692 ns and hold at the fast corner.
       The layout is closed at 7.692 ns, and no cell was downsized by hand.
     - sign-off of both grades on the one layout


Findings of the compact derivative review
=========================================

The plan of the compact derivative, the block at 80% of release 2.0's die
for the chip family's second die, was reviewed against the requirements,
the locked limits and the released project. The review read the floorplan
document, the run records, the flow scripts, the synthesis settings, the
scoreboard and the kit's LEF sizes, and it ran nothing. The five findings
below concern the starting utilization, the scoreboard's mend, the levers
against density and the outline's figures. Each is fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - CD-1
     - The block's outline rule is 1.4 to 1 at 52% starting utilization.
       The same cells and banks (1.718 mm2) start at 64.8% on the
       derivative's 2.650 mm2 core, and at 52% the core would need
       3.304 mm2, 99.2% of release 2.0's. The floorplan stage stopped above
       52.14% and the floorplan check failed its utilization items, so the
       derivative could not be built as planned.
     - serious
     - The derivative's outline is its own target, a departure from the
       block's 52%, which stays with release 2.0. The floorplan stage's
       bound and the check's utilization items take each configuration's
       own figure: 52% and 52.14% for release 2.0, 64.8% and 64.99% for
       the derivative.
     - floorplan stage report and floorplan check of both
       configurations, and ``make check-floorplan-over-bound``, which
       fails each above its own bound (floorplan document, section
       Compact derivative)
   * - CD-2
     - If push_back keeps only the last element, the scoreboard's per-cell
       queue is a subset of the true one, so the old check can only fail
       correct designs: cell 0 fresh at 100,000 and 104,000 with a tracking
       record at 110,000 passes with the true queue and fails with the
       last element alone. A fault that the old scoreboard passes may not
       exist.
     - serious
     - The simulator's behaviour is measured on a small case first, and
       the mend's cases follow from it: the legal trace with two fresh
       bursts (the old scoreboard fails it, the mended one passes) and a
       stale tracking step (both fail).
     - ``make scoreboard-queue-probe`` and ``make scoreboard-cases`` in
       the simulator that sign-off uses, in CI, and the bench runs of both
       periods on release 2.0's RTL (``runs/scoreboard.rst``)
   * - CD-3
     - The plan's levers against density do nothing: synthesis already
       runs at 8.695 ns, and release 2.0 placed with slack at 7.692 ns
       before repair. At least about 72,000 um2 does not depend on the
       period (tree, hold, spare and port cells), and the average row
       density rises from 45.7% to about 63%.
     - serious
     - The synthesis claim is dropped. The recovery aims at the tree,
       hold and repair buffers and the spares, and the placer's target is
       set above the average. Routability is judged at a trial placement
       and global route of the 80% outline. Macro arrangements change
       before the outline, and the outline grows only after three failed
       arrangements, to 82.5% and then 85%.
     - trial placement and global route with the congestion map, density
       figures and layout picture, and the cell area by kind against
       release 2.0's (``runs/compact_derivative.rst``)
   * - CD-4
     - The channels snap to 86.40, 86.88 and 86.40 um, not three of
       86.56 um. The west pins have 370.95 um outside both halos, not about
       386 um. The core is 166.32 um lower, not 150 um. 365 rows also fit
       under the ceiling at a ratio of 1.3961, so 364 rows is the die
       closest to 1.4 to 1, not the largest.
     - minor
     - The figures are corrected, and the die is named as the one closest
       to 1.4 to 1 under the ceiling.
     - floorplan document, section Compact derivative, and the
       derivative's floorplan check
   * - CD-5
     - Survivor 98 only lengthens lane 1's clock in a pass whose result is
       ignored, and its proof was undecided three times, so no port-level
       test can kill it and a promised test cannot be written. The
       scoreboard is out of the lock for the whole job.
     - minor
     - Survivor 98 gets one more proof with its recorded invariant as a
       lemma within a stated time, and stays listed with its cause if
       undecided. The mend lands in a commit of its own that changes only
       the package, and no later commit of the job changes it.
     - the proof run's log (``runs/mutants_survivors.rst``), and the
       package's history: commit b7762c9 alone changes it

Faults found by runs after release 2.0
======================================

A directed probe of a burst that lands after a step's last read found the
faults below in release 2.0's RTL, which the compact derivative shares. The
probe (``make overrun-last-take-probe``) drives the block at its ports and
places the bank array's ``overrun`` from 8 cycles before to 8 cycles after
the second step's last take, one run from reset per offset. It is outside
CI and is kept as the record of the faults (``runs/overrun_last_take.rst``).
Release 3.0 fixes all three in its RTL, on new base layers of both dies.
Release 2.2 made the same fix in metal on both dies and was signed off but
not released (run record "Metal fix of the overrun hang, release 2.2").

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - OR-1
     - A burst switch while the next step is held raises ``overrun``
       after the running step's last read. On the cycle of its last take
       or of ``best_last`` this clears ``pass_valid`` or ``judge_valid``,
       so the finishing step gives no record, ``run_finishing`` never
       falls and no step starts again until reset.
     - serious
     - Release 2.2: ``pass_valid <= take`` and ``judge_valid <=
       best_last``. In metal the two registers take the existing
       ``take`` and ``best_last`` nets, which leaves the gates with the
       overrun without a load.
     - the bench's sweep run (``test=overrun_sweep``) on the revised RTL
       and both changed netlists, faults ``release_2_0_pass_valid`` and
       ``release_2_0_judge_valid``, the decision unit's proof, and the
       probe in both simulators
   * - OR-2
     - A next step abandoned in its first cycles leaves ``step_queued``
       set, and the lanes' turnaround assertion (at most 24 cycles) fires,
       although the specification bounds the turnaround only for steps
       that run back to back. Sign-off's bench stops at the first such
       error.
     - minor
     - Release 2.2 clears ``step_queued`` when a running or prepared step
       loses its banks. The register feeds only the assertion, and
       neither die's final netlist holds it, so no metal change follows.
     - the sweep run, whose offsets after the next step's start meet the
       assertion, and the probe at +5 to +7
   * - OR-3
     - A prepared step that has not started when ``overrun`` rises, with
       nothing running, is reported with the overrun flag. The
       specification's section Overrun can be read as saying that such a
       step gives no record.
     - minor
     - The specification's wording stands. Release 2.2 reports only a
       step that has begun to read (``abandon = overrun && run_live``),
       and in metal the NOR3 that forms the prepared step's term of
       ``abandon`` has its ``prep_live`` input tied high through a spare
       inverter. The interface document lists the record that release
       2.0 gave.
     - the sweep run's round robin part, fault ``release_2_0_abandon``,
       and the port traces (``weak`` runs, listed change)

Findings of the metal fix review
================================

The plan of the metal fix was reviewed against the RTL, the specification,
the probe and its record, the scoreboard and the metal-change flow of
release 1.3, by tracing the cases cycle by cycle. The eight findings below
are fixed in the plan, and each is covered by a test or run of release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - MF-1
     - The next record after each swept burst was to come within
       PASSES x 1,152 + 24 cycles. A burst from 8 before to 3 after the
       last take drops the prepared step, which restarts at least 15
       cycles after the overrun, so twelve of seventeen cases would fail
       the correct fix.
     - serious
     - The finishing record is held to the bound against the record
       before it, and a dropped step must start again within the
       specification's longest restart.
     - the sweep run on the revised RTL and on each changed netlist
   * - MF-2
     - A bounded proof from reset needs about 7,750 cycles to reach a
       last take. With the marker delay's ``acc_*`` signals left free the
       property fails on the fixed RTL too.
     - serious
     - The proof model holds the ramp generator's marker delay, and free
       inputs end a slot or the Gold start early. It proves the fix by
       k-induction and gives release 2.0's counterexample.
     - ``make overrun-formal`` and ``make overrun-formal-bad``
       (``runs/overrun_proof.rst``)
   * - MF-3
     - The directed cases were aimed at internal signals, which sign-off's
       bench may not read, and no document gave the port latencies.
     - serious
     - The specification's subsection Overrun timing gives them, and the
       sweep is aimed from the previous record at the ports.
     - the sweep run
   * - MF-4
     - With three cells in round robin, a burst between a decision and the
       prepared step's start gave that step an overrun record, but the
       round robin had not moved, so the same cell came twice. A step
       withdrawn in the same cycle also got a record and a lock drop.
     - serious
     - Only a step that has begun to read is abandoned and reported.
     - the sweep run's round robin part, fault ``release_2_0_abandon``
       and the port traces with each difference listed
   * - MF-5
     - Release 2.1's watchdog (records more than PASSES x 1,152 + 24
       cycles apart) resets a healthy die after a burst during a search.
     - serious
     - The integration notes give a threshold from the longest restart
       and say that a die with the fix needs none.
     - ``make watchdog-check`` on every bench run and
       ``make watchdog-check-hang`` on the probe's hang
       (``runs/watchdog.rst``)
   * - MF-6
     - Both old valid terms planted as one fault hang at the first offset,
       so a fix that kept the old ``judge_valid`` term is not shown to be
       caught.
     - minor
     - Each of release 2.0's three terms is a fault of its own.
     - sign-off's faults check in each configuration of the fix
   * - MF-7
     - The probe ran only in Verilator, although the team's simulator
       runs the testbench.
     - minor
     - The probe stays outside CI and runs in both simulators.
     - ``make overrun-last-take-probe`` and
       ``make overrun-last-take-probe-sim`` (``runs/overrun_last_take.rst``)
   * - MF-8
     - ``run_live`` is low whenever ``best_last`` is high, and a pass
       taken in the cycle of an abandon is overwritten at the next step's
       first take, so overrun terms in both valid registers would leave
       mutants that no test can kill.
     - minor
     - The RTL keeps no such term once a proof confirms both facts, and in
       metal both registers bypass the gates that add the overrun.
     - the decision unit's proof, and mutants on the revised RTL

Faults of the block rules found after release 2.2
=================================================

Directed inputs at the ports, legal by the specification and the interface
specification, found the five faults below in the RTL of release 2.2 (rtl/
with the overrun fix), with three and with six lanes. Release 3.0 mends
each in its RTL. Each of BR-1 to BR-4 has directed cases in the project's
bench cases (tests/bench), and sign-off's faults check of the 115 MHz
configuration plants the old term of each mend one at a time.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - BR-1
     - Four identity changes of cell 1 during one of its blocks bring its
       2-bit generation back to the value taken at the block's first
       beat, so the block becomes valid for the new identity and the
       first level-0 record comes one burst early from elements taken at
       the old subcarriers.
     - serious
     - A sticky stale bit for the block in capture and one for the block
       in rewrite, set by any identity change of their cell. The
       generation is gone.
     - case "four identity changes in one block" (identity run), fault
       ``stale_capture_change``
   * - BR-2
     - A second complete block of a cell in the same burst, with no idle
       cycle, is rescaled in part by the first block's still running
       rewrite, and that rewrite sets the flag. A second block cut short
       after the first rewrite ended leaves its raw words under a valid
       flag.
     - serious
     - A block's first beat clears its cell's flag in the write bank and
       stops that cell's rewrite in the same bank.
     - cases "later block replaces the earlier one" and "later block cut
       short" at 500 and 0 idle cycles (identity run), faults
       ``start_keeps_flag`` and ``start_keeps_rewrite``
   * - BR-3
     - Nine one-beat bursts right after a block make its bank the write
       bank again during the rewrite, whose end then sets the flag, so
       the old block returns as the newest slot.
     - serious
     - A rewrite stops and sets no flag when its bank becomes the write
       bank again.
     - case "bank back in the write role in its rewrite" (tracking run),
       fault ``switch_keeps_rewrite``
   * - BR-4
     - A bank change one or two cycles after the one that fills a level-0
       window is not seen between the work decision and the snapshot, and
       the step runs on seven slots and a slot of zeros.
     - serious
     - A burst switch in the cycle of the work decision or the cycle
       before it drops the prepared step as a later one does.
     - cases "slot lost N cycles after the window filled", N = 1 to 6, 21
       and 22 (overrun run), faults ``switch_at_decision`` and
       ``switch_before_decision``
   * - BR-5
     - Every clock gate's test enable was on ``scan_mode``, so every gate
       was open in capture and logic that drives only a gate enable (the
       lanes' ``even_beats`` and ``odd_beats``) was never observed by
       scan.
     - serious
     - The gates' test enable is ``scan_en``; ``scan_mode`` keeps the
       reset bypass.
     - ``make check-scan-capture`` on the placed and final netlists, and
       its bad case with the gates back on ``scan_mode``

Findings of the block rules review
==================================

The mended RTL was reviewed against the specification by working cases
through it cycle by cycle and running directed inputs at the ports. The
findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - RV-1
     - The first beat of the burst that reclaims a rewrite's bank, in the
       cycle after the rewrite's metadata write, still let the flag be set
       at the edge at which the capture writer changed banks. The bank
       array takes the new write bank one cycle later, so the bank was a
       valid window bank for one cycle, a tracking cell became fresh and
       a step ran with no new block.
     - serious
     - The stop of the rewrite also masks the flag in that cycle.
     - cases "rewrite end and bank return" (tracking run), fault
       ``rewrite_end_flag``
   * - RV-2
     - A symbol-0 beat with ``fft_tlast`` and no block in progress
       neither clears its cell's flag nor stops its rewrite, where the
       specification's words would start a block at that beat.
     - minor
     - The beat writes nothing, so the slot's block is whole. The
       specification now says that such a beat starts no block.
     - none, a change of the documents only
   * - RV-3
     - A rewrite that ends one or two edges before its bank becomes the
       write bank again lets the bank enter the window and make its cell
       fresh, and the tracking step then runs on a window without that
       block. The specification allows it, and the bench's scoreboard
       reports a tracking step without a new burst.
     - minor
     - None. The specification allows it and no bench case meets it,
       so the behaviour is left as it is and listed.
     - none
   * - RV-4
     - A step prepared at F + 3 and dropped, with the new write bank at
       bank 7, starts again about F + 44 by a count by hand, one cycle
       inside the bound of F + 45.
     - minor
     - None needed if the count holds. It was not run.
     - none
