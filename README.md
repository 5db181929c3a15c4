# Biratnagar-SYNC sync refiner

Biratnagar-SYNC is the PBCH-DMRS sync refiner of a non-terrestrial small-cell
chip. After PSS and SSS lock it sharpens the fractional timing and residual
frequency of up to three tracked satellite cells. It keeps the DMRS elements
of the eight latest SSB bursts in nine 512x32 SRAM banks, correlates them
coherently under the phase ramp predicted from ephemeris Doppler and Doppler
rate, and searches a halving 4 x 4 grid of timing and frequency candidates
against eight SSB-index hypotheses. A converged cell is tracked with a
saturating vote filter, and it returns to search only after two consecutive
weak steps. Results leave on a 64-bit valid/ready stream, and configuration
arrives on a register ring in its own clock domain.

The block is one flat level, `sync_refiner`, on IHP SG13G2, with three
correlator lanes (`LANES = 3`). One layout is signed off in two speed
grades, 115 MHz and 130 MHz, which differ only in the clk period. Release
2.0 is a base-layer revision with release 1.3's function, cycle for cycle,
and 60 more clock gates, which take the workload's power 16.7% below
release 1.3's in both grades on the same outline and pins. Release 2.1 adds
the compact derivative `sync_refiner_compact` for the chip family's second
die: the same RTL and netlist at 115 MHz in 79.8% of release 2.0's die
area, beside release 2.0's unchanged layout. Release 2.2 fixes a hang of
release 2.0's RTL on both dies in the metal layers alone: a burst landing
on a finishing step's last take or decision lost that step's record and
stopped the block until reset. Its RTL is a patch in eco/, and each die's
change is a scripted stage on its released final database.

| Routed layout (release 2.0) | Compact derivative (release 2.1) | Nets changed by release 2.2, release 2.0's layout | Nets changed by release 2.2, compact derivative |
|---|---|---|---|
| ![Routed layout](doc/layout.png) | ![Compact derivative](doc/layout_compact.png) | ![Changed nets](doc/fix_change.png) | ![Changed nets](doc/fix_change_compact.png) |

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
| 2.0 | b51d35b | new base layers: release 1.3's function with 139 clock gates, 16.7% less power | `git checkout b51d35b && make signoff` | runs/release_2_0.rst, section Release |
| 2.1 | 2788516 | release 2.0 unchanged and the compact derivative `sync_refiner_compact` at 79.8% of its die | `git checkout 2788516 && make signoff` (release 2.0's layout is rebuilt and checked against its checksum, then the derivative is built; all three configurations are judged) | runs/compact_derivative.rst, section Release 2.1 |
| 2.2 | not released (6222094) | the overrun hang fixed in metal on both dies; signed off on the main build, superseded by release 3.0 before its release run | `git checkout 6222094 && make signoff` (both released layouts rebuilt to their checksums, changed, and the three configurations of the fix judged) | runs/overrun_fix.rst |
| 3.0 | not yet released | new base layers of both dies: the overrun fix and the mended block rules in the RTL, clock gates on `scan_en` | `make signoff` at the release commit (both layouts built from the checkout, all three configurations judged) | runs/release_3_0.rst |

Release 2.0's run, in a clean checkout of commit b51d35b with an empty
build folder, ended `SIGNOFF PASS` for signoff/sync_refiner.toml (115 MHz)
and signoff/sync_refiner_130.toml (130 MHz) with 30 checks passed each,
and 31 with `--release`, with every own check passed, signoff/pending
empty and the record unchanged.

Release 2.1's run, in a clean checkout of commit 2788516 with an empty
build folder, rebuilt release 2.0's final DEF to its checksum and ended
`SIGNOFF PASS` for signoff/sync_refiner.toml, signoff/sync_refiner_130.toml
and signoff/sync_refiner_compact.toml with 30 checks passed each, and 31
with `--release`, with every own check passed, signoff/pending empty and
the record unchanged (2 hours 24 minutes for `make signoff`; summary lines
in runs/excerpts/signoff_release_2788516.txt). Both dies of release 2.1
keep a known fault of release 2.0's RTL (section Status).

At release 1.3 the weak-step rule stood in patches of the RTL, model and
testbench, and its views in eco/views. Since release 2.0 it is in rtl/,
model/ and tb/, and views/ holds release 2.0's views.

## Targets and results of release 2.0

The figures below come from the sign-off runs of both configurations on the
main build of commit 675606e's sources (`make signoff-build`, then `signoff
run ... --record` for each grade, which wrote runs/signoff.csv): `SIGNOFF
PASS` with 30 checks passed each (not applicable: frozen, levels, faults,
record), and every own check passed. The release run of commit b51d35b
rebuilt the same final DEF and views and repeated every recorded figure. The clk
insertion delay, skew and bank leads come from the own clock check of the
same run with nominal extraction, and the thinnest hold and removal from
its slack items. Where one figure serves both grades it is given once.
runs/release_2_0.rst sets release 1.3 and 2.0 side by side, grade by grade,
mode by mode and corner by corner, and runs/power_release_2_0.rst gives the
power by kind, unit, clock group and phase with each change's estimate
against its measured saving.

| Target | Limit | 115 MHz | 130 MHz |
|---|---|---|---|
| Power at the workload, typical corner (goals) | 46.0 mW / 51.9 mW, 10% below release 1.3's 51.17 / 57.76 mW | 42.61 mW | 48.08 mW |
| Workload run length (goals) | release 1.3's 992,457.089 ns / 879,287.905 ns | equal | equal |
| Main clock, setup at slow 1.08 V 125 C with 5% OCV and 0.26 ns uncertainty | 8.695 ns / 7.692 ns | +1.559 ns (typical +2.767, fast +3.257) | +0.556 ns (typical +1.764, fast +2.254) |
| Hold in `func`, fast, typical and slow corners, 50 ps uncertainty | 0 | +0.059 / +0.129 / +0.250 ns | the same |
| Scan shift at 25 MHz (mode `shift`), setup at slow, hold at fast | 40 ns | +7.521 ns, hold +0.059 ns | +6.518 ns, hold +0.059 ns |
| Thinnest hold, each mode, fast corner | 0, and release 1.0's +0.032 ns kept | +0.059 ns, `scan_in[6]` to the `SCD` of a Gold generator's `state[13]` (gen_gold[2], cell 0), in `func` and `shift` | the same |
| Thinnest removal, each mode, fast corner | 0 | `func` +0.273 ns (`u_reset_sync_ring.stage_second` to `u_ring_node.gen_set[1].set_value[36]`), `shift` +0.129 ns (`ring_rst_n` to `u_reset_sync_ring.stage_second`) | the same |
| clk insertion delay, flops and SRAM clock pins | 2.7 ns | 1.715 ns slow, 1.109 typical, 0.762 fast (own check); sign-off mean arrival 1.755 / 1.137 / 0.779 ns | the same |
| clk skew, flops and the nine SRAM clock pins | 0.6 ns | 0.451 ns slow, 0.274 typical, 0.177 fast with 9,241 sinks (own check); sign-off register skew 0.138 ns | the same |
| SRAM clock pins' lead over their read registers, no derates | offsets 0.26 to 0.39 ns at slow | 0.245 to 0.369 ns slow, 0.164 to 0.241 typical, 0.110 to 0.161 fast | the same |
| Port budgets from the mean clock arrival (fft 3.9 ns, res 4.3 ns, ring 20 ns) | as set | sdc, constrained and slack pass; port skew 0.082 ns | the same |
| Clock gate enables, setup at 7.692 ns (flow reports) | 0 | the result stream's gate, from `res_tready`, +1.960 ns placed and +0.809 ns after the tree | the same layout |
| Frozen outline, die and core (goals of the limits), pins | 2,180.16 x 1,557.36 um, 2,159.04 x 1,542.24 um; release 1.3's pins | equal; start utilization 51.60% (at most 52.14%); pins, outline and open tracks equal to release 1.3's abstract | the same |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | | routing check passes; 0 um on TopMetal2 | the same |
| Static IR drop per rail | 3% | 0.051% VDD, 0.045% VSS | 0.057% VDD, 0.051% VSS |
| DC current density (own check) | kit limits | checked at the 130 MHz currents | worst ratio 0.118, Metal1 |
| Clock trunks below Metal4 beyond pin access (rule report) | 0 | 0 um; 753 trunks, 81,233 um on Metal4, 89,396 um on Metal5 | the same layout |
| Padded cells with five or more signal pins (rule report) | all | 7,965 of 7,965; all 1,719 spares placed, none of a padded master | the same layout |
| Block shapes on reserved Metal5 tracks (rule report, abstract check) | 0 | 0 of 49,900; all 928 tracks open in the abstract | the same layout |
| DRC (no waiver), LVS, antennas | clean | 0 markers of 862 rules; LVS clean; 0 antenna nets | the same |
| Equivalence | proved | sign-off equiv passes (10,114 of 10,114 registers); rtl check 9,911 of 10,114 registers proved, the rest multiplier bits on random runs | the same |
| Function against release 1.3 (own check, port traces of every bench run at both periods) | equal in every cycle | 22 of 22 traces equal | the same |
| Spare cells: clusters and groups complete, inputs tied, outputs open, off chains and clock nets (placed-design check) | all | 72 clusters and 99 bank groups, 1,719 cells, 144 flip-flops | the same layout |
| Spare reach: endpoints below 1 ns with a MUX2 or NAND2 in reach of their own slack | all | 612 of 612 over all classes (lanes 319 of 319) | the same layout |
| Step overhead, step_cycles - 1152 x passes | 0 to 24 | 22 (6,934 cycles, 60.3 us) | 22 (53.3 us) |
| Size, planned from the first synthesis by unit | about 49,000 cells | 47,036 after synthesis, 59,690 in the final layout | the same |
| Mutants, all and control | 85%, 70% | 96.7%, 90% | the same |
| Coverage, lines and branches | 90% | 99.9%, 99.2% | the same |
| Scan shift through every chain (own check) | all chains | 8 chains, 11,192 bits, 0 wrong | the same netlist |
| Four-state reset of the netlist with its spares (own check) | every spare flip-flop 0 | 144 of 144 | the same netlist |
| Hand-off views equal to those rebuilt (sign-off `rebuilt`) | equal | abstract, five models and the spare-cell list equal | the same |
| Models' minimum clk period at slow against sign-off's | at least sign-off's | 7.136 ns against flat 7.1360 ns | the same |

## Targets and results of the compact derivative (release 2.1)

The compact derivative `sync_refiner_compact` is built with
`CONFIG=sync_refiner_compact` from flow/sync_refiner_compact into
build/compact, and judged by signoff/sync_refiner_compact.toml, which
includes its locked limits. Its figures come from the run `signoff run
signoff/sync_refiner_compact.toml --record` on the main build of commit
aace9bf's layout and views (`SIGNOFF PASS`, 30 passed; not applicable:
frozen, levels, faults, record) and from the derivative's own checks on the
same layout. The release run of commit 2788516 rebuilt the same final DEF,
netlists and views and repeated every recorded figure. runs/compact_derivative.rst records the trial, the recovery
and the sign-off, and runs/power_compact.rst the power by kind and unit
against release 2.0.

| Target | Limit | Derivative | Run |
|---|---|---|---|
| Die area (goal of the limits) | at most 2,716,235 um2, 80% of release 2.0's | 1,947.36 x 1,391.04 um, 2,708,856 um2 (79.8%), core 1.39997:1 | sign-off goals |
| Starting utilization (its own target, not the block's 52%) | at most 64.99% | 64.82% | floorplan stage and check |
| Power at the workload, typical corner (goal) | 42.61 mW | 40.76 mW (release 2.0: 42.61 mW) | sign-off power |
| Workload run length (goal) | release 2.0's 992,457.089 ns | equal | sign-off goals |
| Setup at slow with 5% OCV and 0.26 ns uncertainty, `func` | 8.695 ns | +1.560 ns (typical +2.786, fast +3.263) | sign-off slack |
| Hold at fast, typical and slow, both modes | 0 | +0.085 / +0.184 / +0.321 ns | sign-off slack |
| Scan shift at 25 MHz, setup at slow | 40 ns | +7.660 ns | sign-off slack |
| clk insertion delay, flops and SRAM clock pins | 2.7 ns | 1.576 ns slow, 1.022 typical, 0.700 fast (own check); sign-off mean arrival 1.626 / 1.044 / 0.713 ns | own clock check, sign-off clocks |
| clk skew, flops and the nine SRAM clock pins | 0.6 ns | 0.448 ns slow, 0.295 typical, 0.203 fast | own clock check |
| Static IR drop per rail | 3% | 0.052% VDD, 0.038% VSS | sign-off ir |
| DC current density | kit limits | worst ratio 0.116, Metal1 | own check |
| Rule report: padding, trunks below Metal4, reserved tracks | all, 0, 0 | 7,975 of 7,975; 0 um on 570 trunks; 0 of 46,678 shapes | rule report |
| DRC, LVS, antennas | clean | clean | sign-off |
| Spares: reach and share | 200 um, 1.75% | 190.5 um, 46 clusters and 99 bank groups, 1,277 cells, 1.65% | floorplan check |
| Pins: edges, layers, order | release 2.0's | kept; 829 of 829 reserved tracks open in the abstract | floorplan check, abstract check |
| Mutants, coverage, bench, step overhead | 85% / 70%, 90%, all, 0 to 24 | 96.7% / 90%, 99.9% / 99.2%, all pass, 22 cycles | sign-off |
| Scan shift, four-state reset | all chains, every spare at 0 | 11,192 bits, 0 wrong; 92 of 92 | own checks |
| Views equal to those rebuilt | equal | abstract, five models, spare list | sign-off rebuilt |

## Targets and results of the metal fix (release 2.2)

Release 2.2 is judged by three configurations of its own with the locked
limits of its dies, each against the released final layout with its base
layers, pins, ports and outline frozen. The figures come from the sign-off
runs build/signoff/fix, fix_130 and compact_fix (`make eco-signoff-run`
with `SIGNOFF_FLAGS=--record` on the main build, commit 6959cd7 of the
inputs), their own checks and the fix's run record (runs/overrun_fix.rst).

| Target | Limit | Release 2.0's layout, 115 / 130 MHz | Compact derivative |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 32 passed / PASS, 32 passed (faults included) | PASS, 32 passed (faults included) |
| Cells added, removed, resized, moved (goals) | 0 | 0, 0, 0, 0; 6 nets rerouted | 0, 0, 0, 0; 6 nets rerouted |
| Outline (goals) | release's | 2,180.16 x 1,557.36 um, equal | 1,947.36 x 1,391.04 um, equal |
| Power at the workload, typical (goal), workload_ns | 46.0 / 51.9 mW; 42.61 mW; release 2.0's run length | 42.61 / 48.08 mW, run length equal | 40.76 mW, run length equal |
| Setup at slow, `func` | 8.695 / 7.692 ns | +1.559 / +0.556 ns | +1.560 ns at 8.695 ns |
| Hold at fast, typical, slow | 0 | +0.059 / +0.129 / +0.250 ns | +0.085 / +0.184 / +0.321 ns |
| Step overhead | 0 to 24 | 22 | 22 |
| Bench with the sweep run, gatesim on both netlists, mutants, coverage | all; 85% / 70%; 90% | pass; 96.7% / 90%; 99.9% / 99.2% | pass; 96.7% / 90%; 99.9% / 99.2% |
| Release 2.0's three terms as faults | each caught | 3 of 3 | 3 of 3 |
| equiv with the revised netlist, rtl with the revised RTL | proved | pass (rtl: 203 multiplier points on random runs) | pass |
| Masks changed (layer comparison, own check) | fewest | Via1, Metal2, Via2, Metal3, Via3, Metal4 | the same six |
| Touched endpoints, worst hold at fast | 0 | +0.194 ns (`judge_valid`, +0.227 before) | +0.202 ns (`judge_valid`, +0.241 before) |
| Scan shift, four-state reset, clock check, current density (own checks) | all chains; every spare 0; 2.7 / 0.6 ns; kit | 11,192 bits, 0 wrong; pass; 1.715 / 0.451 ns at slow, tree unchanged; worst ratio 0.118 | 11,192 bits, 0 wrong; pass; 1.576 / 0.448 ns at slow, tree unchanged; worst ratio 0.116 |
| Rule report, spare check, abstract | clean | clean; 2 spares in use; 928 of 928 tracks open | clean; 2 spares in use; 829 of 829 tracks open |
| Port traces of release 2.0's bench at both periods | equal but listed changes | 20 of 22 equal, weak run listed (prepared step of cell 2 not reported) | the same RTL |

## Size

The plan's first estimate of about 31,000 cells was corrected from the first
synthesis by unit and an area round on the search units (runs/rtl_area.rst),
and the specification gives the planned size as about 49,000 cells at
`LANES = 3`. Synthesis of release 2.0's RTL at the slow corner gives the
cells by unit in the table below (`make synth`,
build/synth/cells_by_unit.txt). Release 1.3's RTL gave 49,027 cells with the
same 10,114 registers, and each new clock gate takes the place of a hold
multiplexer on every register it clocks.

| Unit | Instances | Cells |
|---|---|---|
| correlator_lane | 3 | 26,323 |
| bank_array | 1 | 4,006 |
| decision_unit | 1 | 3,972 |
| gold_generator | 8 | 3,614 |
| ring_node | 1 | 2,845 |
| ramp_generator | 1 | 1,962 |
| config_sync | 1 | 1,437 |
| capture_writer | 1 | 1,402 |
| result_stream | 1 | 1,063 |
| gold_common and top | 2 | 412 |
| total, with the nine banks | | 47,036 |

The units with new gates shrank against release 1.3's synthesis: the bank
array from 5,201 cells, the capture writer from 1,840, the decision unit
from 4,061, the lanes from 26,550 and the result stream from 1,069.

## Hand-off views

`make views` builds every view from the final layout into build/views, and
`make signoff` runs it. The abstract LEF, the Liberty models (`func` at
slow, typical and fast, `shift` at slow and fast) and the spare-cell list
are committed in views/, and every sign-off run of either grade proves them
equal to those just built. The views serve both grades. They are listed in
doc/integration.rst (section Hand-off views) and runs/views.rst. views/
holds release 2.0's views. Their abstract keeps release 1.3's outline, pins
and 928 open Metal5 tracks (`make compare-abstract` against release 1.3's
abstract at commit 1feb00b, with a bad case for a moved pin and a closed
track), and only the pins' antenna figures and the obstructions below
Metal5 differ.

| View | Built by |
|---|---|
| GDS | the merged stream that sign-off judged |
| abstract LEF | pins by edge, TopMetal1 supply pins, obstructions that leave the 928 reserved Metal5 tracks open (`make check-abstract`) |
| Liberty, `func` slow / typical / fast, `shift` slow / fast | one session a corner, from extracted parasitics; minimum period set to the one sign-off supports (slow clk 7.136 ns, the model writer's nominal 6.779 ns replaced; shift 18.345 ns, set by `rst_n` recovery, runs/release_2_0.rst); within 1% of flat timing at both periods except checks at `ring_in_data` inputs (2, 4 and 14 of 612 in `func` at slow, typical and fast, 1 and 7 of 314 in `shift`, all pessimistic by at most 6.7 ps); clk insertion delay set against the clock check by sink group and corner (runs/clock_latency_models.rst) |
| netlist | final Verilog, with and without supply ports |
| SPEF | slow, typical and fast, as sign-off extracts them |
| SDC | `func` and `shift` for each grade, with budgets and exceptions resolved and reasons kept |
| spare-cell list | instance, cell, location, orientation and cluster of each of the 1,719 spares, from the final layout checked against the spare plan |

The rule script flow/kit_rules.tcl tightens the installed kit (clock trunks
on Metal4 and Metal5, padding of wide cells, reserved Metal5 tracks), and
`make rule-report-routed` writes the compliance report of the routed layout
(build/place/rule_report_routed.rpt), whose figures stand in the table above.

## Status

Release 2.2 is built and signed off on the main build but not yet
released: its release run from a clean checkout, with `--release`, has
not been made. The three configurations of the fix ended `SIGNOFF PASS`
with 32 passed each on the inputs of commit 6959cd7 (`make
eco-signoff-run SIGNOFF_FLAGS=--record` for both dies), every own check
passed with its bad case, `signoff run --release` on the same build gave
`SIGNOFF PASS` with 33 passed each (the record compared), and CI of
commit 4ff8350 passed in a fresh clone
with an empty HOME in 14 minutes 35 seconds. The later commits change
records, documents and the watchdog's and proof's own targets, and no
input of the layout or of sign-off. The figures of this README come from
the runs that each section names.

Closed for release 2.2 (runs/overrun_fix.rst):

- The fix as a patch on rtl/ (eco/rtl.patch): only a step that has begun
  to read is abandoned and reported, `pass_valid` and `judge_valid` no
  longer take the overrun, and `step_queued` is cleared for an abandoned
  step (design review OR-1 to OR-3, MF-1 to MF-8). The specification gains
  the port timing of an overrun (section Overrun timing), and the
  interface document the overrun record that release 2.2 no longer gives.
- The revised testbench as a patch on tb/ (eco/tb.patch) with the
  twelfth run `test=overrun_sweep`: it passes on the revised RTL at both
  periods, fails on release 2.0's (excerpt committed) and catches each of
  release 2.0's three terms, which each configuration plants as a fault.
- Proofs on the decision unit with the bank array and ramp generator
  (`make overrun-formal`, PDR) and release 2.0's counterexamples
  (runs/overrun_proof.rst).
- A metal-only change of each die through its spares: two register inputs
  moved to existing nets and one NOR3 input tied high through a spare
  inverter, six nets rerouted on Metal2 and Metal3, masks Via1 to Metal4,
  no cell added, removed, moved or resized; views in views/fix and
  views/compact_fix.
- Port traces of the revised RTL equal release 2.0's in 20 of 22 runs, and
  the weak run at both periods differs where a listed change says.
- The overrun probe runs in both simulators, and the watchdog of release
  2.1's dies is given with its check (runs/watchdog.rst).

Open for release 2.2:

- The release run from a clean checkout with `--release`, and the release
  commit.
- The proof is by PDR; k-induction at depth 30 left the record property
  undecided. The restart time is not proved, and the sweep reaches the
  F + 30 restart within one cycle but not the F + 45 case, which only the
  watchdog's late-start case on the RTL shows.
- Survivors 19, 98 and 109 remain as in release 2.0.
- Carried from release 2.0: IR with an ideal feed at every TopMetal1 pin,
  metal density unchecked, the SRAMs as black boxes in DRC and LVS, the
  SRAM's -55 C view at fast, the abstract checked by script only.

Closed for release 2.1:

- The clean-checkout release run: release 2.0's layout rebuilt to its
  checksum, the derivative built, `SIGNOFF PASS` for all three
  configurations with `--record` (30 passed) and `--release` (31 passed),
  and every own check with its bad cases
  (runs/excerpts/signoff_release_2788516.txt).
- The scoreboard is mended in a commit of its own (b7762c9). The simulator
  that sign-off uses ran push_back and pop_front on an element of an array
  of three queues on an empty copy, so the fresh-burst check could only fail
  legal tracking steps; `make scoreboard-cases` runs the legal two-burst
  case and the stale step in that simulator, in CI (runs/scoreboard.rst).
  Release 2.0's bench, coverage and mutants pass with it in both grades, and
  the 22 port traces stay equal.
- Survivor 98 is proved equal at the decision unit's reads of lane 1 by
  three proofs within 3,600 s each (`make mutant-formal-lane`, with bad
  cases); the step that joins them at the decision unit's ports is an
  argument, and sign-off still counts it as a survivor
  (runs/mutants_survivors.rst).
- The compact derivative: trial placement and global route, recovery of
  tree, scan-enable, hold and spare cells (36,000 um2 against release
  2.0), the layout, its own checks with their bad cases, its views and
  `SIGNOFF PASS` (runs/compact_derivative.rst).

Open for release 2.1:

- The derivative has one arrangement; no other was needed, so none was
  tried.
- Both dies keep release 2.0's overrun hang (design review OR-1 to OR-3),
  which release 2.2 fixes in metal. A chip that keeps a die of release 2.1
  needs the watchdog of the integration notes (section Overrun fix of
  release 2.2).

Both grades of release 2.0 are signed off on one layout. Release 2.0 is a base-layer
revision with release 1.3's function, built by the released flow from its
own netlist at the frozen outline with release 1.3's pins; its figures come
from the runs of section Targets and results.

Closed for release 2.0:

- Release 1.3's function is in rtl/, model/ and tb/, with the locked
  testbench and model of release 1.3 and `+test=weak +seed=11` among the
  11 bench runs.
- Release 1.3's power was split by kind, unit, clock group and workload
  phase before any RTL change, with 19 candidates estimated from the
  measured table (runs/power_release_1_3.rst). Release 1.3's workload_ns,
  992,457.089 ns and 879,287.905 ns, is held by a goal in each
  configuration with the power goals of 46.0 and 51.9 mW.
- 60 new clock gates on the load conditions of 1,363 registers: the banks'
  read data, address and write data, the metadata, the rescale buffer, the
  result data, the step winner and Gold counters, and two groups in each
  lane. The nine changes save 7.683 mW at 115 MHz and 8.685 mW at 130 MHz
  against estimates of 7.664 and 8.663 mW, and the root tree 0.913 and
  1.032 mW more (runs/power_release_2_0.rst).
- The outputs of every bench run at both grades' periods equal release
  1.3's cycle for cycle (`make check-outputs`, 22 traces from the release
  commit, generated by `make output-traces`; the bad case with one inverted
  enable term fails). Mutants (96.7%, 90%) and coverage pass on the new RTL,
  and the unit proofs of the two lost-reset survivors pass again.
- The floorplan places every pin where release 1.3's abstract has it
  (flow/sync_refiner/pins.tcl, `make pin-positions`), and the abstract is
  compared with release 1.3's. The placement stage's constraint check runs
  after the spares are built and allows exactly the plan's spare flip-flops.
  Repair times the scan enable's hold as `shift` does. Every gate enable is
  reported at placement and after the tree.
- Every lane endpoint below 1 ns now has a spare within the reach of its
  own slack (319 of 319, against 309 of 312 at release 1.3).
- The shift model's minimum clk period at slow (17.1 ns at release 1.1,
  19.0 ns at 1.2 and 1.3, 18.3 ns now) is the recovery of `rst_n` through
  the reset net's buffer chain to the farthest register, which moves with
  each layout (runs/release_2_0.rst, section Shift model minimum period).
- CI runs the port traces with their bad case and the constraint check's
  bad case: `bash .ci/run` in a fresh clone of commit b51d35b with an empty
  HOME passed in 19 minutes 7 seconds (CI_THREADS=4, with the release run's
  build on the machine for part of it).

Open:

- Eight root buffers of the clk tree drive nothing (0.038 mW at 115 MHz);
  release 1.3 had four.
- The lanes' metric stages (1.93 mW estimated) were gated and checked but
  left out, because their enable's mutants would rest on a one-cycle margin
  after an abort. The other candidates (about 9 mW) were not made.
- The valid flags share one gate that opens for any flag's load, so a
  stuck-open mutant of its enable could only be answered by a proof.
- Sign-off's rtl check proves 9,911 of 10,114 registers; the rest are multiplier bits
  on random runs. Its equiv check does not compare the 144 spare
  flip-flops, which have no counterpart in the synthesized netlist.
- The spares take 2.29% of the cell area, against the plan's 1.75%.
- The IR drop assumes a feed at every TopMetal1 pin shape. Metal density was
  not checked, DRC and LVS took the SRAMs as black boxes, and the fast corner
  times the SRAM with its -55 C view, the nearest the kit has.
- The abstract was checked by script and not in a chip-level router.
- The 130 MHz power workload takes the period as a run argument in its
  configuration, beside the grade's constraints file; sign-off fails the
  power check if the two differ.
- The clock-pin share of the power breakdown takes a register's D pin as
  likely to be one as its output, which no longer holds where a gate
  replaced the hold multiplexer; it moves power between the clock-pin and
  data kinds only.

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

## Metal-only change

The procedure below made release 2.2 and runs at commit 6222094. Since
release 3.0 its patches, gate lists, make includes (scripts/eco.mk,
scripts/eco_checks.mk, scripts/overrun_probe.mk, scripts/overrun_formal.mk,
scripts/watchdog.mk), configurations (signoff/sync_refiner_*fix*.toml,
signoff/sync_refiner_metal.toml) and views (views/fix, views/compact_fix)
stay in the tree outside the build and CI, and the Makefile no longer
includes them.

A change in metal alone starts from the released final layouts. Its RTL
and testbench changes are patches of rtl/, model/ and tb/ in eco/ (`make
eco-sources` applies them to copies in build/eco/src), shared by both dies.
Each die has a gate list (eco/overrun_2_0.tcl for release 2.0's layout,
eco/overrun_compact.tcl for the compact derivative, chosen by `CONFIG`) and
the checksum of its released final DEF (flow/sync_refiner/release_2_0.sha256
and release_2_1_compact.sha256). A gate list sets Tcl lists: `eco_sources`
(role, net and driving pin of each released net that the change reads),
`eco_moves` (loads moved onto those nets or onto new ones), `eco_ties`
(inputs tied low through the nearest idle tie cell, or high through the
nearest idle spare inverter on its tie), `eco_gates` and `eco_flops` (spare
gates and flip-flops, as in release 1.3's eco/weak_steps.tcl at commit
1feb00b), and `eco_layers`, the layers that the changed nets may use.

`make eco-signoff-build` (and again with `CONFIG=sync_refiner_compact`)
checks the rebuilt released layout against its checksum, writes the
revision's design file with the bench's added run, synthesizes the revised
RTL, makes the change (`make eco-layout`, which reroutes only the changed
nets), streams its GDS, builds its views into the die's build folder
(build/eco, build/compact/eco) and runs the rule report, the picture, the
layer comparison and the spare checks with their bad cases. Each
configuration of the revision includes its locked limits and
signoff/sync_refiner_metal.toml, which freezes the base layers, pins,
ports and outline, and `make eco-signoff-run` runs the die's
configurations with the own checks of the changed netlist and layout and
the slack of the endpoints that the change touches.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | behaviour, bit for bit: capture, search arithmetic, decision, ring, resets, planned size |
| doc/interface.rst | ports, fft_tuser, result record, register map, requests that meet |
| doc/floorplan.rst | floorplan, clock trees, power grid and layout rules, with derived sizes |
| doc/integration.rst | datasheet for the chip: pins, clock latency, resets, scan, supply, reserved tracks, views, what was not checked |
| doc/design_review.rst | review findings, their fixes and the runs that cover them, the power recovery's PR-1 to PR-6 among them |
| runs/ | the table of runs (runs.csv), the recorded sign-off figures (signoff.csv) and a record of each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, package first |
| model/, tb/ | bit-exact reference model and the self-checking testbench, the locked copies |
| tests/ | the project's bench cases and model patch (tests/bench), planted faults (tests/faults), scan shift and scan capture testbenches, port recorder and release 1.3's port traces, own test inputs and fault makers for the own checks, mutations for proofs |
| constraints/ | SDC of the modes `func` and `shift`, and the clk period of each speed grade |
| flow/ | the layout flow: setup, floorplan, power grid, scan, placement, clock tree, routing, final stage, views; flow/sync_refiner_compact holds the compact derivative's settings, pins and clock settings |
| scripts/ | own checks and reports: floorplan targets, rule report, clock reports, current density, abstract check, model comparison, worst paths, pictures |
| views/ | committed abstract LEF, Liberty models and spare-cell list of release 2.0, built by `make views`, of the compact derivative in views/compact, and of release 2.2's fixed dies in views/fix and views/compact_fix |
| eco/ | release 2.2's patches of rtl/ and tb/ and the gate list of each die, outside the build since release 3.0 |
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
| `make ... CONFIG=sync_refiner_compact` | any layout stage, check or view of the compact derivative, from flow/sync_refiner_compact into build/compact |
| `make trial-route`, `make trial-route-compact`, `make area-by-kind` | the trial global route of a placement with its density figures and congestion map, the derivative's trial with release 2.0's cell settings, and the cell area by kind against release 2.0's |
| `make check-release-layout`, `make check-release-layout-compact`, `make check-floorplan-over-bound` | release 2.0's final DEF and the derivative's of release 2.1 against their checksums; the floorplan check's bad case above the configuration's own start bound |
| `make scoreboard-cases`, `make scoreboard-queue-probe` | the scoreboard's cases in the simulator that sign-off uses, and the probe of its queue methods |
| `make mutant-formal-lane`, `make mutant-formal-lane-bad` | the proofs of survivor 98 (lemma, twin lanes, decision reads) and their bad cases |
| `make ci` | the project design file, then the 115 MHz configuration's lock, design, bench, mutants and coverage under the sign-off command; synthesis through placement with the floorplan, spare and constraint checks and their bad cases, rule and early sign-off checks; equivalence of the placed netlist; four-state reset checks of the RTL and of the placed netlist with its spares; scan shift and scan capture of the placed netlist with their bad cases; port traces against release 1.3 with their bad case; the derivative's placement and floorplan check; the scoreboard's cases |
| `make synth` | synthesis at the slow corner, cells by unit in build/synth |
| `make floorplan place cts route final` | the layout stages, each restarting from the saved stage before it |
| `make views` | the hand-off views from the final layout, with the abstract check and the model comparison |
| `make signoff` | both layouts from a clean build folder (the block, then the compact derivative from the same netlist), with the bad cases of the GDS, weak-step and abstract checks; then the sign-off command for the three configurations with the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make bench-design`, `make bench-verilator`, `make bench-sim` | the project's bench: the locked testbench and model with the patches of tests/bench applied in build/bench/src, the design file that sign-off reads, and its twelve runs in Verilator and in the four-state simulator |
| `make check-scan-capture`, `make check-scan-capture-bad` | scan capture through the clock gates on a netlist (`CAPTURE_NETLIST`, `CAPTURE_SEED`), and the bad case with every gate's test enable on `scan_mode` |
| at commit 6222094: `make eco-signoff-build`, `make eco-signoff-run`, `make overrun-last-take-probe`, `make overrun-formal`, `make watchdog-check`, `make check-outputs-fix` | release 2.2's metal change and its checks, the overrun probe and proofs, and the watchdog of release 2.1's dies (section Metal-only change) |
| `make own-checks` | scan shift and scan capture with its bad case, four-state reset of the netlist with its spares, the weak-step cases on the netlist, clock insertion delay and skew per corner, DC current density, port traces against release 1.3, abstract against release 1.3's |
| `make check-outputs`, `make check-outputs-bad`, `make output-traces` | port traces of every bench run at both periods against release 1.3's, the bad case with one changed gate enable, and release 1.3's traces written from its release commit |
| `make compare-abstract`, `make compare-abstract-bad`, `make pin-positions` | the abstract's outline, pins and open Metal5 tracks against release 1.3's, its bad cases, and the pin positions taken from release 1.3's abstract |
| `make -f scripts/power.mk power-activity power-breakdown power-compare` | the power breakdown of a release's sign-off runs by kind, unit, clock group and phase, and the comparison of two releases (variables in runs/power_release_2_0.rst) |
| `make period-path` | the path behind the shift model's minimum clk period |
| `make check-spares-bad`, `make check-constrained-bad`, `make spare-density` | the bad cases of the placed design's spare checks and of the placement stage's constraint check; the placed density around the spare clusters |
| `make latency-table` | clk and ring_clk latency by sink group, the clock check against the models |
| `make clock-groups`, `make path-report`, `make path-classes`, `make picture-placed` | clock latency by sink group, the worst paths record, slack by path class with the bank clock leads, the placed picture |
| `make mutant-proofs`, `make mutant-formal` | equivalence proofs of mutant survivors, whole block and by unit |
| `make rule-report-routed` | the compliance report of the routed layout |

The test command is `bash .ci/run`. build/ may be a link to a folder outside
the checkout; every result is rebuilt from committed files.
