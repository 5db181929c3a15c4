# Biratnagar-SYNC sync refiner

Biratnagar-SYNC is the PBCH-DMRS sync refiner of a non-terrestrial
small-cell chip. After PSS and SSS lock it sharpens the fractional timing
and residual frequency of up to three tracked satellite cells. It keeps the
DMRS elements of the eight latest SSB bursts in nine 512x32 SRAM banks,
correlates them coherently under the phase ramp predicted from ephemeris
Doppler and Doppler rate, and searches a halving 4 x 4 grid of timing and
frequency candidates against eight SSB-index hypotheses. A converged cell
is tracked with a saturating vote filter, and it returns to search only
after two consecutive weak steps. Results leave on a 64-bit valid/ready
stream, and configuration arrives on a register ring in its own clock
domain.

The block is one flat level, `sync_refiner`, on IHP SG13G2, with three
correlator lanes (`LANES = 3`). One layout is signed off in two speed
grades, 115 MHz and 130 MHz, which differ only in the clk period. The chip
family's second die takes the compact derivative `sync_refiner_compact`,
the same RTL and netlist at 115 MHz in 79.8% of the block's die area.

The block as delivered now is release 3.0, a new layout of both dies from
mended RTL. Its RTL holds the overrun fix, which ends a hang of releases
2.0 and 2.1 in which a burst landing on a finishing step's last take or
decision lost that step's record and stopped the block until reset. It also
mends five block rules, with stale bits in place of the 2-bit generation,
the flag clear and rewrite stop at a block's first beat, the rewrite stop
when its bank becomes the write bank again, the drop of a prepared step on
a burst switch in the two cycles before its snapshot, and every clock
gate's test enable on `scan_en`. The outlines, pins and flow are those of
release 2.1, with one placement step added that keeps each bank's read
registers in their row, and the compact derivative places at a density
target of 0.68. Release 2.2 made the same overrun fix in the metal
layers of both dies of release 2.1. It was signed off on the main build and
never released, and release 3.0 supersedes it.

Release 2.0 was a base-layer revision with release 1.3's function and 60
more clock gates, which took the workload's power 16.7% below release 1.3's
in both grades on the same outline and pins. Release 2.1 added the compact
derivative beside release 2.0's unchanged layout.

The pictures show the routed layouts of release 3.0 at commit 9ffdb03
(`make final-image`).

| Routed layout (release 3.0) | Compact derivative (release 3.0) |
|---|---|
| ![Routed layout](doc/layout.png) | ![Compact derivative](doc/layout_compact.png) |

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
| 3.0 | 1aa91f4 | new base layers of both dies: the overrun fix and the mended block rules in the RTL, clock gates on `scan_en` | `git checkout 1aa91f4 && make signoff` (both layouts built from the checkout and held to release 3.0's checksums, all three configurations judged) | runs/release_3_0.rst, section Release run |

Release 3.0's run, in a clean clone with an empty build folder, built both
layouts from commit 0d074f3 to their checksums and was then brought to
commit 1aa91f4, which adds only the record. `signoff run ... --release`
ended `SIGNOFF PASS` for signoff/sync_refiner.toml with 31 checks passed,
and for signoff/sync_refiner_130.toml and signoff/sync_refiner_compact.toml
with 30 each, with the record compared, and every own check of both
layouts passed. The lock check is not applicable in such a clone, which
has no locked copy beside it, and it passed in the record runs. The
builds took 31 and 20 minutes beside the record runs, and the three
release runs 48 to 59 minutes side by side at -j 5 (summary lines in
runs/excerpts/signoff_release_3_0.txt). Release 3.0 is delivered.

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
model/ and tb/. views/ holds release 3.0's views of the block, and
views/compact those of the compact derivative.

## Targets and results of release 3.0

The block's figures come from the sign-off runs of both grades on the main
build of the inputs of commit 0d074f3, whose final DEFs are those of commit
9ffdb03 (flow/sync_refiner/release_3_0.sha256): `make signoff-build`, then
`signoff run signoff/sync_refiner.toml --record` into build/signoff/full
(115 MHz) and `signoff run signoff/sync_refiner_130.toml --record` into
build/signoff/full_130 (130 MHz), on the same layout. Both ended
`SIGNOFF PASS`, the 115 MHz run with 31 checks passed (not applicable:
frozen, levels, record) and the 130 MHz run with 30 (faults also not
applicable, since the 115 MHz configuration alone plants them). The own
checks of the same build (`make own-checks` with the 130 MHz currents) all
passed with their bad cases. The runs' summary lines stand in
runs/excerpts/signoff_3_0_record.txt. The clk insertion delay, skew and
bank leads come from the own clock check with nominal extraction, the
thinnest hold and removal from the slack items of the runs, and the
models' figures from the views build. Where one figure serves both grades
it is given once. The figures of earlier releases, and of release 3.0's
first layouts, which this layout replaces, stand in runs/release_2_0.rst,
runs/compact_derivative.rst, runs/overrun_fix.rst and runs/release_3_0.rst.

| Target | Limit | 115 MHz | 130 MHz |
|---|---|---|---|
| Power at the workload, typical corner (goals) | 46.0 mW / 51.9 mW, 10% below release 1.3's 51.17 / 57.76 mW | 42.39 mW | 47.84 mW |
| Workload run length (goals) | release 1.3's 992,457.089 ns / 879,287.905 ns | equal | equal |
| Main clock, setup at slow 1.08 V 125 C with 5% OCV and 0.26 ns uncertainty | 8.695 ns / 7.692 ns | +1.585 ns (typical +2.787, fast +3.269) | +0.582 ns (typical +1.784, fast +2.266) |
| Hold in `func`, fast, typical and slow corners, 50 ps uncertainty | 0 | +0.092 / +0.185 / +0.303 ns | the same |
| Scan shift at 25 MHz (mode `shift`), setup at slow, hold at fast | 40 ns | +7.599 ns, hold +0.092 ns | +6.596 ns, hold +0.092 ns |
| Thinnest hold, each mode, fast corner | 0 | +0.092 ns, `u_bank_array.gen_bank_input[5].data[17]` to bank 5's `A_DIN[17]`, in `func` and `shift` | the same |
| Thinnest removal, each mode, fast corner | 0 | `func` +0.362 ns (`u_reset_sync_ring.stage_second` to `u_ring_node.gen_set[2].set_value[1]`), `shift` +0.119 ns (`rst_n` to `u_reset_sync_clk.stage_first`) | the same |
| clk insertion delay, flops and SRAM clock pins | 2.7 ns | 1.511 ns slow, 0.974 typical, 0.659 fast (own check); sign-off mean arrival 1.533 / 0.992 / 0.677 ns | the same |
| clk skew, flops and the nine SRAM clock pins | 0.6 ns | 0.466 ns slow, 0.302 typical, 0.205 fast with 9,242 sinks (own check); sign-off register skew 0.188 ns | the same |
| SRAM clock pins' lead over their read registers, no derates (own check) | for information; the clock stage's offsets are 0.26 to 0.39 ns at slow | 0.259 to 0.385 ns slow, 0.171 to 0.248 typical, 0.113 to 0.166 fast | the same |
| Port budgets from the mean clock arrival (fft 3.9 ns, res 4.3 ns, ring 20 ns) | as set | sdc, constrained and slack pass; clk port skew at slow 0.035 ns in `func`, 0.106 ns in `shift` | the same |
| Clock gate enables, setup at 7.692 ns (flow reports) | 0 | lane 2's metric gate, +1.681 ns placed and +0.975 ns after the tree | the same layout |
| Frozen outline, die and core (goals of the limits), pins | 2,180.16 x 1,557.36 um, 2,159.04 x 1,542.24 um; release 1.3's pins | equal; start utilization 51.62% (at most 52.14%); pins, outline and open tracks equal to release 1.3's abstract | the same |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | | routing check passes; 0 um of trunk and no abstract shape on TopMetal2 | the same |
| Static IR drop per rail | 3% | 0.038% VDD, 0.038% VSS | 0.043% VDD, 0.042% VSS |
| DC current density (own check) | kit limits | checked at the 130 MHz currents | worst ratio 0.152, Metal1 |
| Clock trunks below Metal4 beyond pin access (rule report) | 0 | 0 um; 753 trunks, 78,968 um on Metal4, 95,162 um on Metal5 | the same layout |
| Padded cells with five or more signal pins (rule report) | all | 7,972 of 7,972; all 1,719 spares placed, none of a padded master | the same layout |
| Block shapes on reserved Metal5 tracks (rule report, abstract check) | 0 | 0 of 51,609; all 928 tracks open in the abstract | the same layout |
| DRC (no waiver), LVS, antennas | clean | 0 markers of 862 rules; LVS clean; 0 antenna nets | the same |
| Equivalence | proved | sign-off equiv passes (10,115 of 10,115 registers); the rtl check proves 9,912 of 10,115 registers, and the other 203, multiplier bits, rest on 64 random runs of 20,000 cycles without a difference | the same |
| Bench on rtl/, gate-level runs on the synthesized and final netlists | all pass | 12 of 12 runs; 24 of 24 netlist runs | the same |
| Planted faults: release 2.0's three overrun terms and the old term of each mend of BR-1 to BR-4 and RV-1 | each caught | 10 of 10 caught by the bench | planted at 115 MHz only |
| Function against release 1.3 (own check, port traces of every bench run at both periods on rtl/) | equal in every cycle, or a listed change | 20 of 22 traces equal; the weak run differs at both periods where the listed change says (cycles 634,358 and 633,778) | the same |
| Spare cells (placed-design check, rule report, views) | all placed, list as built; reach 200 um; bank read registers within 30 um of a gate group; density around the clusters 0.85 | 1,719 of 1,719 placed as planned, the spare-cell list equal to release 2.0's; 105 of 105 items of the placed-design check, reach 193.6 um, read registers within 27.7 um (bank 1), density at most 0.745 | the same layout |
| Step overhead, step_cycles - 1152 x passes | 0 to 24 | 22 (6,934 cycles, 60.3 us) | 22 (53.3 us) |
| Size, planned from the first synthesis by unit | about 49,000 cells | 47,153 after synthesis, 59,425 in the final layout | the same |
| Mutants, all and control | 85%, 70% | 96.7% (29 of 30), 95% (19 of 20) | the same |
| Coverage, lines and branches | 90% | 99.9%, 99.2% | the same |
| Scan shift through every chain (own check) | all chains | 8 chains, 11,192 bits, 0 wrong | the same netlist |
| Scan capture through the clock gates (own check) | every flip-flop as its gate's enable says | 9,955 bits, 0 wrong, with 76 gates closed and 63 open; 2,287 wrong in the bad case with every gate's test enable on `scan_mode` | the same netlist |
| Four-state reset of the netlist with its spares (own check) | every spare flip-flop 0 | 144 of 144 | the same netlist |
| Weak-step cases on the netlist (own check) | pass | `weak_hold` and `weak_idle` pass, and `weak_idle` fails with the step's flag held at 0 | the same netlist |
| Hand-off views equal to those rebuilt (sign-off `rebuilt`) | equal | abstract, five models and the spare-cell list equal | the same |
| Models' minimum clk period at slow against sign-off's | at least sign-off's | 7.111 ns against flat 7.1102 ns | the same |

The compact derivative `sync_refiner_compact` is built with
`CONFIG=sync_refiner_compact` from flow/sync_refiner_compact into
build/compact (`make signoff-build-compact`), and judged by
signoff/sync_refiner_compact.toml, which includes its locked limits. Its
figures come from the run
`signoff run signoff/sync_refiner_compact.toml --record` into
build/signoff/compact on the same main build (`SIGNOFF PASS`, 30 passed;
not applicable: frozen, levels, faults, record), whose final DEF is that
of commit 295f37c (flow/sync_refiner/release_3_0_compact.sha256), and from
its own checks on the same layout (`make own-checks-compact`), which all
passed with their bad cases. It places at a target density of 0.68.

| Target | Limit | Derivative | Run |
|---|---|---|---|
| Die area (goal of the limits) | at most 2,716,235 um2, 80% of the block's | 1,947.36 x 1,391.04 um, 2,708,856 um2 (79.8%), core 1.39997:1 | sign-off goals |
| Starting utilization (its own target, not the block's 52%) | at most 64.99% | 64.85% | floorplan stage and check |
| Power at the workload, typical corner (goal) | 42.61 mW | 40.42 mW (the block at 115 MHz: 42.39 mW) | sign-off power |
| Workload run length (goal) | release 2.0's 992,457.089 ns | equal | sign-off goals |
| Setup at slow with 5% OCV and 0.26 ns uncertainty, `func` | 8.695 ns | +1.538 ns (typical +2.751, fast +3.239) | sign-off slack |
| Hold at fast, typical and slow, both modes | 0 | +0.097 / +0.178 / +0.316 ns | sign-off slack |
| Scan shift at 25 MHz, setup at slow | 40 ns | +7.733 ns | sign-off slack |
| clk insertion delay, flops and SRAM clock pins | 2.7 ns | 1.598 ns slow, 1.040 typical, 0.704 fast (own check); sign-off mean arrival 1.638 / 1.054 / 0.717 ns | own clock check, sign-off clocks |
| clk skew, flops and the nine SRAM clock pins | 0.6 ns | 0.459 ns slow, 0.293 typical, 0.188 fast | own clock check |
| Static IR drop per rail | 3% | 0.051% VDD, 0.043% VSS | sign-off ir |
| DC current density | kit limits | worst ratio 0.128, Metal1 | own check |
| Rule report: padding, trunks below Metal4, reserved tracks | all, 0, 0 | 7,962 of 7,962; 0 um on 559 trunks; 0 of 49,176 shapes | rule report |
| DRC, LVS, antennas | clean | 0 markers of 862 rules; LVS clean; 0 antenna nets | sign-off |
| Spares: reach, bank groups, density around the clusters | 200 um, 30 um, 0.85 | 190.5 um; read registers within 27.7 um of a bank group; worst density 0.819 at `bank7g0`; 46 clusters and 99 bank groups, 1,277 cells; 108 of 108 items of the placed-design check | placed-design check, spare density report |
| Pins: edges, layers, order | the block's | kept; 829 of 829 reserved tracks open in the abstract | placed-design check, abstract check |
| Mutants, coverage, bench, step overhead | 85% / 70%, 90%, all, 0 to 24 | 96.7% / 95%, 99.9% / 99.2%, all pass, 22 cycles | sign-off |
| Cells in the final layout | | 58,460 | sign-off placement |
| Scan shift, scan capture, four-state reset | all chains, every flip-flop as its gate says, every spare at 0 | 11,192 bits, 0 wrong; 9,955 bits, 0 wrong, with 84 gates closed and 55 open, and 3,008 wrong in the bad case; 92 of 92 | own checks |
| Views equal to those rebuilt | equal | abstract, five models, spare list | sign-off rebuilt |

## Size

The plan's first estimate of about 31,000 cells was corrected from the first
synthesis by unit and an area round on the search units (runs/rtl_area.rst),
and the specification gives the planned size as about 49,000 cells at
`LANES = 3`. Synthesis of release 3.0's RTL at the slow corner gives the
cells by unit in the table below (`make synth` in the main build of commit
b26bf5a's inputs, build/synth/cells_by_unit.txt), beside release 2.0's
synthesis. The block has 10,115 registers, one more than release 2.0's
10,114, and the synthesis total with the nine banks is 47,162 cells.

| Unit | Instances | Cells, release 3.0 | Cells, release 2.0 |
|---|---|---|---|
| correlator_lane | 3 | 26,399 | 26,323 |
| bank_array | 1 | 4,114 | 4,006 |
| decision_unit | 1 | 3,879 | 3,972 |
| gold_generator | 8 | 3,624 | 3,614 |
| ring_node | 1 | 2,855 | 2,845 |
| ramp_generator | 1 | 1,964 | 1,962 |
| config_sync | 1 | 1,433 | 1,437 |
| capture_writer | 1 | 1,414 | 1,402 |
| result_stream | 1 | 1,064 | 1,063 |
| gold_common and top | 2 | 407 | 412 |
| total, the nine banks aside | | 47,153 | 47,036 |

The final layout holds 59,425 cells with the scan, tree and repair buffers
and the 1,719 spares, the nine banks and fill cells aside (sign-off's
placement figure).

## Hand-off views

`make views` builds every view from the final layout into build/views, and
`make signoff` runs it. The abstract LEF, the Liberty models (`func` at
slow, typical and fast, `shift` at slow and fast) and the spare-cell list
are committed in views/, and every sign-off run of either grade proves them
equal to those just built. The views serve both grades. They are listed in
doc/integration.rst (section Hand-off views) and runs/views.rst. views/
holds release 3.0's views of the block, committed at 9ffdb03, and
views/compact those of the compact derivative, committed at 295f37c, which
signoff/sync_refiner_compact.toml proves in the same way. The spare-cell
lists of both dies are unchanged from release 2.1's. The block's abstract
keeps release 1.3's outline, pins and 928 open Metal5 tracks
(`make compare-abstract` against release 1.3's abstract at commit 1feb00b,
with a bad case for a moved pin and a closed track), and the comparison
finds new antenna figures at 144 pins.

| View | Built by |
|---|---|
| GDS | the merged stream that sign-off judged |
| abstract LEF | pins by edge, TopMetal1 supply pins, obstructions that leave the 928 reserved Metal5 tracks open (`make check-abstract`) |
| Liberty, `func` slow / typical / fast, `shift` slow / fast | one session a corner, from extracted parasitics; minimum period set to the one sign-off supports (slow clk 7.111 ns, the model writer's nominal 6.754 ns replaced; shift 16.979 ns, set by `rst_n` recovery); within 1% of flat timing at both periods except 6, 6 and 20 of 612 port checks in `func` at slow, typical and fast and 3 and 10 of 314 in `shift`, all setup and hold checks at `ring_in_data` inputs and all pessimistic, by at most 6.7 ps. The derivative's models are within 1% except 1, 4 and 8 of 306 checks in `func` and 1 and 8 of 314 in `shift`: setup and hold at `ring_in_data` inputs, pessimistic by at most 6.4 ps, and the setup of `scan_in[7]` at typical, optimistic by 0.1 ps (3.85%) |
| netlist | final Verilog, with and without supply ports |
| SPEF | slow, typical and fast, as sign-off extracts them |
| SDC | `func` and `shift` for each grade, with budgets and exceptions resolved and reasons kept |
| spare-cell list | instance, cell, location, orientation and cluster of each of the 1,719 spares, from the final layout checked against the spare plan |

The rule script flow/kit_rules.tcl tightens the installed kit (clock trunks
on Metal4 and Metal5, padding of wide cells, reserved Metal5 tracks), and
`make rule-report-routed` writes the compliance report of the routed layout
(build/place/rule_report_routed.rpt), whose figures stand in the tables above.

## Status

Release 3.0's layouts, the final DEFs of commits 9ffdb03 (block) and
295f37c (compact derivative), are signed off on the main build: on the
inputs of commit 0d074f3 all three configurations ended `SIGNOFF PASS`
with `--record`, the 115 MHz configuration with 31 passed and its ten
planted faults caught, the 130 MHz configuration and the derivative with
30 each (build/signoff/full, full_130 and compact; summary lines in
runs/excerpts/signoff_3_0_record.txt), and the own checks of both layouts
passed. Commit 1aa91f4 records their figures in runs/signoff.csv.
The release run of commit 1aa91f4 in a clean clone ended `SIGNOFF PASS`
for all three configurations with `--release` (section Releases).
`bash .ci/run` in a fresh clone of commit 2b6deb4 passed with an empty HOME
in 22 minutes 52 seconds (CI_THREADS=6). The figures of this README come from the runs that each
section names.

Closed for release 3.0 (runs/release_3_0.rst, design review BR-1 to BR-5
and RV-1 to RV-4):

- The overrun fix of release 2.2 is in rtl/, with the bench's twelfth run
  `test=overrun_sweep`. The RTL mends BR-1 to BR-5: a stale bit for the
  block in capture and one for the block in rewrite replace the 2-bit
  generation, `block_clear` clears a cell's flag and `rewrite_abort` stops
  its rewrite at a block's first beat, a rewrite stops and sets no flag
  when its bank becomes the write bank again, a burst switch in either of
  the two cycles before `prepare` drops the step (`switch_before`), and
  every clock gate's `SCE` is on `scan_en`. `block_valid` carries
  `~rewrite_abort` (RV-1), and the specification says that a symbol-0 beat
  with `fft_tlast` starts no block (RV-2).
- The project's cases of BR-1 to BR-4 and RV-1 are patches on the locked
  testbench and model in tests/bench (`make bench-design`), and each case
  missed on the RTL before its mend. The twelve runs pass on rtl/ and on
  the synthesized and final netlists in both grades' sign-off. The 115 MHz
  configuration plants ten faults, release 2.0's three overrun terms and
  the old term of each mend of BR-1 to BR-4 and RV-1, and the bench
  catches each.
- The scan capture check (`make check-scan-capture`) compares 9,955 bits
  on each die's final netlist with none wrong, and its bad case, every
  gate's test enable back on `scan_mode`, gives 2,287 wrong on the block
  and 3,008 on the derivative. The placed-design check of each die counts
  139 of 139 clock gates on the scan enable tree.
- The port traces of the locked bench's runs on rtl/ equal release 1.3's
  in 20 of 22 runs, and the weak run differs at both periods where
  tests/cases/output_traces/changes.txt says: release 1.3 reported a
  prepared step of cell 2 with nothing running as an overrun, and release
  3.0 prepares the step again.
- Both layouts are built by release 2.1's flow at its outlines, pins and
  settings, with one step added to placement that puts bank read registers
  that strayed back in their bank's row (the layouts of commit 29e4be9,
  built without it, left read registers of banks 6 and 8 out of their
  spare groups' reach and were replaced; runs/release_3_0.rst, section
  Read registers out of reach). The derivative places at a target density
  of 0.68. Both pass the placed-design check (105 and 108 items) and have
  clean rule reports. Their views are committed, and their final DEF
  checksums stand in flow/sync_refiner/release_3_0.sha256 and
  release_3_0_compact.sha256.
- All three configurations are signed off with `--record` and with
  `--release` in a clean clone, and every own check of both layouts passes
  (sections Releases and Targets and results of release 3.0).

Open in release 3.0:

- RV-3 and RV-4 of the design review were not run. In RV-3 a rewrite that
  ends one or two edges before its bank becomes the write bank again lets
  the bank enter the window and make its cell fresh, and the tracking step
  runs on a window without that block. The specification allows it and no
  case meets it, but the scoreboard's notion of fresh would report such a
  step as a tracking step without a new burst. RV-4, a restart at about
  F + 44 against the bound of F + 45, rests on a count by hand.
- The reference model still sets a block's flag at its last beat and not
  at the end of its rewrite, so an identity change during a rewrite and a
  busy bank entering the window are not modelled. No case needs them.
- An identity change applied in the cycle of a block's first beat is not
  tested.
- With `LANES = 6` in a copy of the RTL, eleven of the twelve bench runs
  pass, and the `winners` run gives every record as the model does but
  misses 25 of its lane goals, whose stimulus is placed for three lanes
  (runs/release_3_0.rst, section Six lanes).
- Two local placement checks of the compact derivative lie near their
  limits: the placed density around the spare clusters is 0.819 against
  0.85, and the bank read registers lie within 27.7 um of a spare group
  against 30 um, on both dies.
- Mutant survivors 5 (`cfg_apply` never reset, in the decision unit) and 97
  (lane 1's `idle_wait != 4'd0` stuck at 1) remain, the same changes as
  survivors 21 and 98 of runs/mutants_survivors.rst.
- Carried from earlier releases: IR with an ideal feed at every TopMetal1
  pin, metal density unchecked, the SRAMs as black boxes in DRC and LVS,
  the SRAM's -55 C view at fast, the abstract checked by script only.

Release 2.2 was built and signed off on the main build (its three
configurations ended `SIGNOFF PASS` with 32 passed each on the inputs of
commit 6959cd7 with `--record`, and 33 each with `--release`, recorded at
commit 6222094), and it was not released. Its run record is
runs/overrun_fix.rst.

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
  which release 3.0 fixes in its RTL (release 2.2's fix in metal was not
  released). A chip that keeps a die of release 2.1 needs the watchdog of
  the integration notes (section Release 3.0).

Both grades of release 2.0 were signed off on one layout. Release 2.0 was
a base-layer revision with release 1.3's function, built by the released
flow from its own netlist at the frozen outline with release 1.3's pins,
and its figures stand in runs/release_2_0.rst.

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

Open for release 2.0:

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

The nets that release 2.2 changed are shown below, on release 2.0's layout
and on the compact derivative of release 2.1.

| Nets changed by release 2.2, release 2.0's layout | Nets changed by release 2.2, compact derivative |
|---|---|
| ![Changed nets](doc/fix_change.png) | ![Changed nets](doc/fix_change_compact.png) |

A metal-only change of release 3.0 would start from its final layouts,
whose checksums stand in flow/sync_refiner/release_3_0.sha256 and
release_3_0_compact.sha256 (`make check-release-layout` and
`make check-release-layout-compact`). No such change has been made.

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
| views/ | committed abstract LEF, Liberty models and spare-cell list of release 3.0, built by `make views`, of the compact derivative in views/compact, and of release 2.2's fixed dies in views/fix and views/compact_fix |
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
| `make check-release-layout`, `make check-release-layout-compact`, `make check-floorplan-over-bound` | release 3.0's final DEFs of the block and the derivative against their checksums; the floorplan check's bad case above the configuration's own start bound |
| `make scoreboard-cases`, `make scoreboard-queue-probe` | the scoreboard's cases in the simulator that sign-off uses, and the probe of its queue methods |
| `make mutant-formal-lane`, `make mutant-formal-lane-bad` | the proofs of survivor 98 (lemma, twin lanes, decision reads) and their bad cases |
| `make ci` | the project design file, then the 115 MHz configuration's lock, design, bench, mutants and coverage under the sign-off command; synthesis through placement with the floorplan, spare and constraint checks and their bad cases, rule and early sign-off checks; equivalence of the placed netlist; four-state reset checks of the RTL and of the placed netlist with its spares; scan shift and scan capture of the placed netlist with their bad cases; port traces against release 1.3 with their bad case; the derivative's placement and floorplan check; the scoreboard's cases |
| `make synth` | synthesis at the slow corner, cells by unit in build/synth |
| `make floorplan place cts route final` | the layout stages, each restarting from the saved stage before it |
| `make views` | the hand-off views from the final layout, with the abstract check and the model comparison |
| `make signoff` | both layouts from a clean build folder (the block, then the compact derivative from the same netlist), each held to release 3.0's checksum, with the bad cases of the GDS, weak-step and abstract checks; then the sign-off command for the three configurations with the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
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
