# Biratnagar-SYNC sync refiner

Biratnagar-SYNC is the PBCH-DMRS sync refiner of a non-terrestrial small-cell
chip. After PSS and SSS lock it sharpens the fractional timing and residual
frequency of up to three tracked satellite cells. It keeps the DMRS elements
of the eight latest SSB bursts in nine 512x32 SRAM banks, correlates them
coherently under the phase ramp predicted from ephemeris Doppler and Doppler
rate, and searches a halving 4 x 4 grid of timing and frequency candidates
against eight SSB-index hypotheses. A converged cell is tracked with a
saturating vote filter. Results leave on a 64-bit valid/ready stream, and
configuration arrives on a register ring in its own clock domain.

The block is one flat level, `sync_refiner`, on IHP SG13G2, with three
correlator lanes (`LANES = 3`). One layout is signed off in two speed
grades, 115 MHz and 130 MHz, which differ only in the clk period. Since
release 1.3 a tracking cell returns to search only after two consecutive
weak steps. Release 1.3 made that change in metal alone on release 1.2's
base layers, and its function is now in rtl/, model/ and tb/, from which
the next base-layer revision, release 2.0, is built with lower power.

| Routed layout (release 1.2) | Placed cells by unit (release 1.2) | Nets changed by release 1.3 |
|---|---|---|
| ![Routed layout](doc/layout.png) | ![Placed cells by unit](doc/placed.png) | ![Changed nets](doc/eco_change.png) |

## Releases

Each release is rebuilt from its commit by the command in the table below,
in a clean checkout with an empty build folder, and `signoff run CONFIG
--release` then applies the release bars to each configuration that the
command ran. The record of each release's run is named in the last column.

| Release | Commit | What it is | Rebuild | Run record |
|---|---|---|---|---|
| 1.0 | dcca57a | first sign-off, 115 MHz | `git checkout dcca57a && make signoff` | runs/signoff_release.rst |
| 1.1 | 33c3e71 | 130 MHz grade, layout closed at 7.692 ns | `git checkout 33c3e71 && make signoff` | runs/signoff_release_1_1.rst |
| 1.2 | ecefb99 | 1,719 spare cells in the base layers | `git checkout ecefb99 && make signoff` | runs/spare_cells.rst, section Release 1.2 |
| 1.3 | 1feb00b | weak-step rule, made in metal alone on release 1.2 | `git checkout 1feb00b && make signoff` (release 1.2's layout is rebuilt and checked against its checksum, then changed) | runs/eco_weak_steps.rst, section Release 1.3 |

Release 1.2's run ended `SIGNOFF PASS` for signoff/sync_refiner.toml
(115 MHz) and signoff/sync_refiner_130.toml (130 MHz) with 30 checks passed
each, and 31 with `--release`. Release 1.3's run ended `SIGNOFF PASS` for
its two revision configurations with 31 checks passed each, and 32 with
`--release`. Both had signoff/pending empty and every own check passed.
At release 1.3 the weak-step rule stood in patches of the RTL, model and
testbench, and its views in eco/views.

The head folds release 1.3's function into the sources: rtl/decision_unit.sv
carries the weak flags, model/ and tb/ are release 1.3's locked reference
model and testbench, and design.json runs `+test=weak +seed=11`. The
revision's patches, gate list, configurations and checksum have left the
head, and views/ holds release 1.3's views until release 2.0 replaces them.
The head builds release 2.0, which is not yet laid out or signed off
(section Status).

## Targets and results of release 1.3

The head's layout has not been built since the fold, so the table gives
release 1.3's figures, the latest release. The figures below come from the full sign-off runs of both configurations
on the layout of commit 017e173 and the views of commit 58b47ab (`make
signoff-run SIGNOFF_FLAGS=--record` at commit b988ae8, which wrote
runs/signoff.csv), both `SIGNOFF PASS` with 30 checks passed and frozen,
levels, faults and record not applicable. The release 1.2 run at commit
ecefb99 rebuilt the same layout (its final DEF is byte for byte the same)
and views, and repeated every recorded figure. The clk latency, skew and bank
leads come from the clock check on the same layout with sign-off's
parasitics (`make latency-table`), the thinnest hold and removal from the
worst-paths record (runs/worst_paths.rst). Where one figure serves both
grades it is given once. Release 1.1's figures are set beside these in
runs/spare_cells.rst.

Release 1.3 is judged by its own configurations under the same limits. Its
sign-off runs on the revised layout (commit f24ac6d, `signoff run ...
--record` for both grades, and again in the release run of commit 1feb00b)
ended `SIGNOFF PASS` with 31 checks passed each (not applicable: levels,
faults, record), and they repeat every figure of the table to the rounding
shown, except where a row names the revision;
runs/eco_weak_steps.rst sets the two releases side by side, corner by
corner.

| Target | Limit | 115 MHz | 130 MHz |
|---|---|---|---|
| Main clock, setup at slow 1.08 V 125 C with 5% OCV and 0.26 ns uncertainty | 8.695 ns / 7.692 ns | +1.372 ns (typical +2.577, fast +3.141) | +0.369 ns (typical +1.574, fast +2.138) |
| Hold in `func`, fast, typical and slow corners, 50 ps uncertainty | 0 | +0.073 / +0.144 / +0.285 ns | the same |
| Scan shift at 25 MHz (mode `shift`), setup at slow, hold at fast | 40 ns | +7.660 ns, hold +0.073 ns | +6.657 ns, hold +0.073 ns |
| Thinnest hold, each mode, fast corner | 0, and release 1.0's +0.032 ns kept | +0.073 ns, `u_decision_unit.step_abort` to the `SCD` of lane 1's `cand_tau[9]`, in `func` and `shift` | the same |
| Thinnest removal, each mode, fast corner | 0 | `func` +0.240 ns (`u_reset_sync_clk.stage_second` to `u_decision_unit.gen_set[1].held[16]`), `shift` +0.129 ns (`ring_rst_n` to `u_reset_sync_ring.stage_second`) | the same |
| clk insertion delay, flops and SRAM clock pins | 2.7 ns | 1.751 ns slow, 1.136 typical, 0.781 fast (sign-off parasitics) | the same |
| clk skew, flops and the nine SRAM clock pins | 0.6 ns | 0.464 ns slow, 0.309 typical, 0.216 fast (sign-off parasitics); own check in `make signoff` 0.447 / 0.292 / 0.199, revision 0.446 / 0.292 / 0.199 with 9,241 sinks | the same |
| SRAM clock pins' lead over their read registers, no derates | offsets 0.26 to 0.39 ns at slow | 0.321 to 0.402 ns slow, 0.199 to 0.258 typical, 0.133 to 0.176 fast | the same |
| Port budgets from the mean clock arrival (fft 3.9 ns, res 4.3 ns, ring 20 ns) | as set | sdc, constrained and slack pass; port skew 0.087 ns | the same |
| Frozen outline, die and core (goals of the limits) | 2,180.16 x 1,557.36 um, 2,159.04 x 1,542.24 um | equal; start utilization 52.06% (at most 52.14%) | the same |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | | routing check passes; 0 um on TopMetal2 | the same |
| Power at the workload, typical corner | | 51.17 mW | 57.76 mW |
| Static IR drop per rail | 3% | 0.040% VDD, 0.047% VSS | 0.045% VDD, 0.053% VSS |
| DC current density (own check) | kit limits | checked at the 130 MHz currents | worst ratio 0.120, Metal1 |
| Clock trunks below Metal4 beyond pin access (rule report) | 0 | 0 um; 76,535 um on Metal4, 85,248 um on Metal5 | the same layout |
| Padded cells with five or more signal pins (rule report) | all | 8,466 of 8,466; all 1,719 spares placed, none of a padded master | the same layout |
| Block shapes on reserved Metal5 tracks (rule report, abstract check) | 0 | 0 of 48,261; all 928 tracks open in the abstract | the same layout |
| DRC (no waiver), LVS, antennas | clean | 0 markers of 862 rules; LVS clean; 0 antenna nets | the same |
| Equivalence | proved | sign-off equiv passes (10,110 registers; the 144 spare flip-flops have no counterpart); rtl check 9,907 of 10,110 registers proved, 203 multiplier bits on random runs; revision: the revised layout against the revised netlist passes, rtl check 9,912 of 10,114 registers proved, 202 multiplier bits on random runs | the same |
| Spare cells: clusters and groups complete, inputs tied, outputs open, off chains and clock nets (placed-design check) | all | 72 clusters and 99 bank groups, 1,719 cells, 144 flip-flops | the same layout |
| Spare reach: largest distance from a cell to its cluster; read registers to their bank's groups | 200 um; about 30 um | 192.4 um; 27.5 um at most | the same layout |
| Revision against release 1.2's final database (frozen base layers, pins, ports, outline; goals) | unchanged; cells added, removed, resized, moved 0 | 0 changes each; 0 cells added, removed, resized or moved; 57 nets rerouted | the same |
| Revision's masks, by layer-by-layer GDS comparison | every layer below Metal1, TopVia1 and TopMetal1 identical | identical; Via1 to Metal5 changed, Metal1 the same drawn area | the same |
| Revision's spares in use (placed-design spare check with the use list) | in use exactly as listed, the rest tied | 18 of 18 (14 gates, 4 flip-flops in r3c08 and r3c09); 1,701 still tied | the same |
| Revision's touched endpoints, worst setup at slow and hold at fast | 0 | +2.502 ns, hold +0.131 ns | +1.499 ns, hold +0.131 ns |
| Revision's weak-step cases on the revised layout's netlist (own check) | pass | test=weak_hold and test=weak_idle pass; both fail on release 1.2's netlist | the same netlist |
| Step overhead, step_cycles - 1152 x passes | 0 to 24 | 22 (6,934 cycles, 60.3 us) | 22 (53.3 us) |
| Size, planned from the first synthesis by unit | about 49,000 cells | 49,016 after synthesis, 61,439 in the final layout; the revised RTL 49,027 after synthesis, the same 61,439 in its layout | the same |
| Mutants, all and control | 85%, 70% | 93.3%, 85% | the same |
| Coverage, lines and branches | 90% | 99.9%, 99.2% | the same |
| Scan shift through every chain (own check) | all chains | 8 chains, 11,192 bits, 0 wrong | the same netlist |
| Four-state reset of the netlist with its spares (own check) | every spare flip-flop 0 | 144 of 144 | the same netlist |
| Hand-off views equal to those rebuilt (sign-off `rebuilt`) | equal | abstract, five models and the spare-cell list equal | the same |
| Models' minimum clk period at slow against sign-off's | at least sign-off's | 7.324 ns against flat 7.3234 ns | the same |

## Size

The plan's first estimate of about 31,000 cells was corrected from the first
synthesis by unit and an area round on the search units (runs/rtl_area.rst),
and the specification gives the planned size as about 49,000 cells at
`LANES = 3`. Synthesis of the released RTL at the slow corner gives the cells
by unit in the table below (`make synth`, build/synth/cells_by_unit.txt).
The RTL with the weak-step rule gave 49,027 cells in release 1.3's
synthesis, with 4,061 in the decision unit.

| Unit | Instances | Cells |
|---|---|---|
| correlator_lane | 3 | 26,607 |
| bank_array | 1 | 5,197 |
| decision_unit | 1 | 4,043 |
| gold_generator | 8 | 3,617 |
| ring_node | 1 | 2,845 |
| ramp_generator | 1 | 1,959 |
| capture_writer | 1 | 1,832 |
| config_sync | 1 | 1,434 |
| result_stream | 1 | 1,066 |
| gold_common and top | 2 | 416 |
| total, with the nine banks | | 49,016 |

## Hand-off views

`make views` builds every view from the final layout into build/views, and
`make signoff` runs it. The abstract LEF, the Liberty models (`func` at
slow, typical and fast, `shift` at slow and fast) and the spare-cell list
are committed in views/, and every sign-off run of either grade proves them
equal to those just built. The views serve both grades. They are listed in doc/integration.rst
(section Hand-off views) and runs/views.rst. views/ now holds release 1.3's
views, which its release commit builds by `make eco-views` and keeps in
eco/views. Their abstract is release 1.2's, and their models differ from
release 1.2's by 4.1 ps at most (doc/integration.rst, section Metal
revision). Release 2.0's views will replace them, and until then the
rebuilt check of a sign-off run at the head fails.

| View | Built by |
|---|---|
| GDS | the merged stream that sign-off judged |
| abstract LEF | pins by edge, TopMetal1 supply pins, obstructions that leave the 928 reserved Metal5 tracks open (`make check-abstract`) |
| Liberty, `func` slow / typical / fast, `shift` slow / fast | one session a corner, from extracted parasitics; minimum period set to the one sign-off supports (slow clk 7.324 ns, the model writer's nominal 6.923 ns replaced); within 1% of flat timing at both periods except three functional checks at `ring_in_data` inputs (up to 7.5 ps pessimistic) and one shift hold at `scan_en` (0.2 ps optimistic); clk insertion delay set against the clock check by sink group and corner (runs/clock_latency_models.rst) |
| netlist | final Verilog, with and without supply ports |
| SPEF | slow, typical and fast, as sign-off extracts them |
| SDC | `func` and `shift` for each grade, with budgets and exceptions resolved and reasons kept |
| spare-cell list | instance, cell, location, orientation and cluster of each of the 1,719 spares, from the final layout checked against the spare plan |

The rule script flow/kit_rules.tcl tightens the installed kit (clock trunks
on Metal4 and Metal5, padding of wide cells, reserved Metal5 tracks), and
`make rule-report-routed` writes the compliance report of the routed layout
(build/place/rule_report_routed.rpt), whose figures stand in the table above.

## Status

Both grades are signed off on one layout with spare cells, and release 1.3
changes it in metal alone. Release 1.2's RTL is release 1.0's (commit
dc31936), and its synthesis keeps the release's constraints, so its netlist
is byte for byte release 1.0's; the layout is closed at 7.692 ns from
placement on. Release 1.3's RTL was release 1.2's with the decision unit's
patch, synthesized on its own with the same settings, and it is now the
head's RTL.

Closed at the head, where release 2.0 is built:

- The sources hold release 1.3's function. The locked testbench and model
  are release 1.3's, design.json runs `+test=weak +seed=11` among its 11
  runs, and sign-off's bench, coverage and mutants pass on the head's RTL
  (`signoff run signoff/sync_refiner.toml --only
  lock,design,bench,mutants,coverage`: bench 15 of 15, lines 99.932%,
  branches 99.211%, mutants 93.3% and 85%, step 6,934 cycles).
- The metal-only change stays the block's procedure for its next change
  (section Metal-only change): the scripted stage on the released final
  database, its checksum start, spare mapping from a gate list, frozen
  comparison (signoff/sync_refiner_metal.toml), layer comparison of the GDS
  and the spare check with the use list. The bad cases of the layer
  comparison and the spare check run on the head's layout in `make
  signoff`, and the weak-step netlist cases are an own check of the final
  netlist (`make check-weak-netlist`, with a bad case that holds the step's
  copy of the flag at 0; both seen to pass and to fail on release 1.3's
  synthesized netlist).
- CI runs one bench again: `bash .ci/run` in a fresh clone of commit
  52e8c9b with an empty HOME passed in 11 minutes 13 seconds (CI_THREADS=6,
  with other runs on the machine), against 28 minutes 25 seconds at
  release 1.3 with two benches. Synthesis gave 49,027 cells, the placed
  design starts at 52.06% utilization, and the placed netlist is proved
  equal to the RTL.

Open at the head:

- Release 2.0 is not built. The head's netlist has not been laid out or
  signed off, views/ holds release 1.3's views, and runs/signoff.csv holds
  the figures of releases 1.2 and 1.3, so a sign-off run at the head fails
  until the new layout, its views and its record are in.
- The power recovery of release 2.0 is not started in the sources: release
  1.3's workload times are 992,457.089 ns at 115 MHz and 879,287.905 ns at
  130 MHz on its final layout (sign-off's power check, configurations of
  release 1.3), and no gate has been added yet.

Closed for release 1.3:

- The weak-step rule in the specification and interface documents, the
  reference model and a testbench that keeps every check of release 1.2's
  and adds test=weak (13 directed cases for EC-1 to EC-6 of the design
  review), with the RTL's assertion on the step's copy of the flag.
  Mutants and coverage of the revised RTL pass their limits.
- The layout change as a make stage on release 1.2's final database,
  rebuilt by the unchanged flow and checked against its checksum: 18
  spares mapped by a committed gate list, the four flip-flops on their
  gated clocks and the clk reset and stitched into chains 1, 2, 4 and 5,
  only the 57 changed nets routed again, with hold met on every new path
  without a buffer. Sign-off's frozen check finds no cell added, removed,
  resized or moved.
- Both revision configurations `SIGNOFF PASS`, and every own check of the
  revision passes: scan shift with the revised chain report (11,192 bits),
  four-state reset of the revised netlist (144 spare flip-flops at 0, the
  four in use among them), the weak-step cases on the revised netlist,
  clock insertion and skew with the new sinks, current density, rule
  report, layer comparison with release 1.2's GDS and the spare check with
  the spares in use, each with its bad case.
- The revision's views in eco/views, proved by its configurations, while
  release 1.2's configurations keep proving views/: after their shared part
  moved to signoff/sync_refiner_common.toml and the spare check and view
  gained the optional use list, both release 1.2 configurations were run in
  full again on the main build at commit 9d6cef9 (`signoff run`, without
  --record) and ended `SIGNOFF PASS` with 31 passed each (record within its
  bars; not applicable: frozen, levels, faults).

Closed for release 1.2:

- 72 clusters (66 on a grid of 11 by 6 over the band, one in each channel)
  and 99 gate-only groups beside the banks' read registers, 1,719 cells with
  144 flip-flops, 23,302 um2, built and pinned in the placement stage from
  committed settings. Every input is on its own cluster's tie cells, no
  output is loaded, no spare is a clock sink or in a chain; repair keeps
  them and each later stage stops if one moved (floorplan document, section
  Spare cells; runs/spare_cells.rst).
- The placed-design check covers the spares, with bad cases for a floating
  input, a missing cluster and an unchained register; the netlist's
  four-state reset run requires every spare flip-flop at 0; the scan shift
  keeps 11,192 bits. Scan stitching, the unclocked-register check and the
  chain, enable and clock counts leave the spares out.
- Setup at 7.692 ns is +0.369 ns, above release 1.1's +0.348 ns, after
  repair was set to aim 0.2 ns above zero; hold is +0.073 ns. The removal of
  `ring_rst_n` at its synchronizer in `shift`, release 1.1's thinnest figure
  (+0.037 ns), is now repaired in the flow and has +0.129 ns.
- The worst-paths record names the thinnest hold and the thinnest removal
  apart for each mode and corner, each matched to sign-off's figure.
- The models' clk insertion delay is set against the clock check by sink
  group and corner (runs/clock_latency_models.rst): the models match flat
  timing under their own conditions, the clock check is higher at every sink by the
  driving cell of the constraints on the clock port (clk +0.093 ns at slow,
  +0.052 typical, +0.029 fast), and release 1.1's "1.213 to 1.797 ns" mixed
  the falling arc's minimum with the rising arc's maximum.
- The spare-cell list is a hand-off view, proved equal to the rebuilt one
  in every sign-off run of both grades.

Still open:

- Three lane endpoints of 312 with less than 1 ns of slack have no spare
  within the reach of their own slack (the worst 0.164 ns short, 144 um
  from a MUX2); a change there must first gain slack on the path.
- Release 1.3: two tie cells of r3c08 and r3c09 now drive nothing; three
  new flip-flops sit up to 605 um from their chain neighbours, because
  chains 1, 2 and 5 do not pass the decision unit; the hand-made mutants of
  the new logic that the record names were run once and are not kept.
- The locked scoreboard, release 1.2's with release 1.3's additions, has a
  flaw: in the simulator that sign-off runs, a `push_back` on one queue of an
  array of queues inside a class method keeps only the last element, which
  weakens its check of a tracking step without a new burst there.
- The spares take 2.29% of the cell area, against the plan's 1.75%: four
  tie cells a cluster for the fanout limit, and eleven groups a bank.
- Three of the five mutant survivors are neither caught nor proved equal:
  the bank read register's hold path and the idle countdowns of lanes 1 and
  0. No port shows them by the RTL's argument, but the equivalence tool left
  every whole-block proof undecided, and unit-level proofs with open formal
  tools proved only the two lost resets (`make mutant-formal`). `make
  mutant-proofs` and `make mutant-formal` fail until the rest are decided
  (runs/mutants_survivors.rst). The sign-off mutants figures (93.3% and 85%)
  pass their limits.
- Sign-off's rtl check proves 9,907 of 10,110 registers. The other 203
  compare points are bits of the lanes' and the ramp's multipliers, which
  rest on its random runs. Its equiv check does not compare the 144 spare
  flip-flops, which have no counterpart in the synthesized netlist.
- The IR drop assumes a feed at every TopMetal1 pin shape. Metal density was
  not checked, DRC and LVS took the SRAMs as black boxes, and the fast corner
  times the SRAM with its -55 C view, the nearest the kit has.
- The abstract was checked by script and not in a chip-level router.
- The 130 MHz power workload takes the period as a run argument in its
  configuration, beside the grade's constraints file; sign-off fails the
  power check if the two differ.
- The unclocked-register check of the placement stage runs before the
  spares are built rather than reading the spare-cell list; the placed-design
  check reads the list.

## Metal-only change

The block's next change in metal alone starts from a release commit and
its final layout. The change is written as patches of rtl/, model/ and tb/
in eco/ (`make eco-sources` applies them to copies in build/eco/src), a
gate list in eco/change.tcl and the checksum of the released final DEF in
eco/release.sha256. The gate list sets four Tcl lists: `eco_sources` (the
role, net and driving pin of each released net that the change reads),
`eco_gates` (role, spare cluster, cell, inputs by pin and output net of
each gate), `eco_flops` (role, cluster, a register whose gated clock the
new flip-flop takes, D role and Q net) and `eco_moves` (the loads moved
onto new nets). Release 1.3's gate list, eco/weak_steps.tcl at commit
1feb00b, is the worked example.

The steps are these. `make final gds eco-start` rebuilds the released
layout and checks it against the checksum. `make eco-signoff-build
ECO_EXTRA_RUNS=...` then writes the revision's design file, synthesizes the
revised RTL, makes the change (`make eco-layout`, which cuts only the used
spares' ties and routes only the changed nets), streams its GDS, builds its
views into build/eco/views and runs the layer comparison and the spare
checks with their bad cases. The two grades' configurations of the
revision each include the grade's limits and
signoff/sync_refiner_metal.toml, which freezes the base layers, pins, ports
and outline and allows no cell to be added, removed, resized or moved, and
`make eco-signoff-run ECO_CONFIG=... ECO_CONFIG_130=...` runs them with the
own checks of the revised netlist and layout.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | behaviour, bit for bit: capture, search arithmetic, decision, ring, resets, planned size |
| doc/interface.rst | ports, fft_tuser, result record, register map, requests that meet |
| doc/floorplan.rst | floorplan, clock trees, power grid and layout rules, with derived sizes |
| doc/integration.rst | datasheet for the chip: pins, clock latency, resets, scan, supply, reserved tracks, views, what was not checked |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| runs/ | the table of runs (runs.csv), the recorded sign-off figures (signoff.csv) and a record of each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, package first |
| model/, tb/ | bit-exact reference model and the self-checking testbench |
| tests/ | scan shift testbench, own test inputs and fault makers for the own checks, mutations for proofs |
| constraints/ | SDC of the modes `func` and `shift`, and the clk period of each speed grade |
| flow/ | the layout flow: setup, floorplan, power grid, scan, placement, clock tree, routing, final stage, views |
| scripts/ | own checks and reports: floorplan targets, rule report, clock reports, current density, abstract check, model comparison, worst paths, pictures |
| views/ | committed abstract LEF, Liberty models and spare-cell list, built by `make views` (release 1.3's at present) |
| signoff/ | sign-off configurations of both grades, the shared part of a metal-only change's configurations, the locked limits and the pending list |
| tools/ | everything specific to the team's synthesis, place-and-route, simulation and equivalence tools, with their versions (tools/README.rst) |

## Tools

The flow needs the machine's sign-off command `signoff`, which is the
project's sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, with OpenROAD, OpenSTA,
Verilator, Yosys and KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI run: `make ci` |
| `make ci` | bench, mutants and coverage under the sign-off command; synthesis through placement with the floorplan and spare checks and their bad cases, rule and early sign-off checks; equivalence of the placed netlist; four-state reset checks of the RTL and of the placed netlist with its spares; scan shift of the placed netlist |
| `make synth` | synthesis at the slow corner, cells by unit in build/synth |
| `make floorplan place cts route final` | the layout stages, each restarting from the saved stage before it |
| `make views` | the hand-off views from the final layout, with the abstract check and the model comparison |
| `make signoff` | every stage from a clean checkout to GDS and views, the bad cases of the GDS, weak-step and metal-change checks, then the sign-off command for both grades and the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make eco-design`, `make eco-synth`, `make eco-layout`, `make eco-gds`, `make eco-views` | a metal-only change (section Metal-only change): its design file on the patched sources, its netlist, the change on the released final database, its GDS and its views |
| `make eco-compare-gds`, `make eco-check-spares`, `make eco-rule-report`, `make eco-endpoints` | a metal-only change's layer-by-layer comparison with the base GDS, spare check with the spares in use, rule report (each with a `-bad` case where it has one) and slack of the endpoints it touches |
| `make own-checks` | scan shift, four-state reset of the netlist with its spares, the weak-step cases on the netlist, clock insertion delay and skew per corner, DC current density |
| `make check-spares-bad`, `make spare-density` | the bad cases of the placed design's spare checks; the placed density around the spare clusters |
| `make latency-table` | clk and ring_clk latency by sink group, the clock check against the models |
| `make clock-groups`, `make path-report`, `make path-classes`, `make picture-placed` | clock latency by sink group, the worst paths record, slack by path class with the bank clock leads, the placed picture |
| `make mutant-proofs`, `make mutant-formal` | equivalence proofs of mutant survivors, whole block and by unit |
| `make rule-report-routed` | the compliance report of the routed layout |

The test command is `bash .ci/run`. build/ may be a link to a folder outside
the checkout; every result is rebuilt from committed files.
