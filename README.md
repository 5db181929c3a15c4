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
grades, 115 MHz and 130 MHz, which differ only in the clk period.

| Routed layout | Placed cells by unit |
|---|---|
| ![Routed layout](doc/layout.png) | ![Placed cells by unit](doc/placed.png) |

## Releases

Release 1.0 is commit dcca57a, the first sign-off of the 115 MHz grade
(runs/signoff_release.rst). Release 1.1 is commit 33c3e71. It adds the
130 MHz grade on a layout closed at 7.692 ns and is signed off under both
configurations, signoff/sync_refiner.toml (115 MHz) and
signoff/sync_refiner_130.toml (130 MHz). In a clean checkout of it, with an
empty build folder, `make signoff SIGNOFF_FLAGS=--record` ended `SIGNOFF
PASS` for both configurations (30 passed each, record renewed with the
committed figures) and every own check passed, in 80 minutes. `signoff run
... --release` then ended `SIGNOFF PASS` for each configuration (31
passed; not applicable: frozen, levels, faults). signoff/pending is empty and the rule
report is clean. The run is recorded in runs/signoff_release_1_1.rst.

## Targets and results

The figures below come from the full sign-off runs of both configurations
on the layout and views of commit 70a6243 (`signoff run ... --record`,
which wrote runs/signoff.csv), both `SIGNOFF PASS` with 30 checks passed
and frozen, levels and faults not applicable. The release 1.1 run at commit
33c3e71 rebuilt the same layout (its final DEF is byte for byte the same)
and repeated every recorded figure. The clk latency and skew come
from the own clock check and `make clock-groups` on the same layout with
sign-off's parasitics. Where one figure serves both grades it is given once.

| Target | Limit | 115 MHz | 130 MHz |
|---|---|---|---|
| Main clock, setup at slow 1.08 V 125 C with 5% OCV and 0.26 ns uncertainty | 8.695 ns / 7.692 ns | +1.351 ns (typical +2.529, fast +3.098) | +0.348 ns (typical +1.526, fast +2.095) |
| Hold in `func`, fast, typical and slow corners, 50 ps uncertainty | 0 | +0.064 / +0.154 / +0.287 ns | the same |
| Scan shift at 25 MHz (mode `shift`), setup at slow and hold at fast | 40 ns | +7.744 ns, hold +0.037 ns | +6.741 ns, hold +0.037 ns |
| clk insertion delay, flops and SRAM clock pins | 2.7 ns | 1.869 ns slow, 0.838 ns fast (sign-off parasitics) | the same |
| clk skew, flops and the nine SRAM clock pins | 0.6 ns | 0.499 ns slow, 0.311 typical, 0.216 fast (sign-off parasitics); own check in `make signoff` 0.495 / 0.317 / 0.214 | the same |
| SRAM clock pins' lead over their read registers, no derates | offsets 0.26 to 0.39 ns at slow | 0.290 to 0.435 ns slow, 0.127 to 0.178 ns fast | the same |
| Port budgets from the mean clock arrival (fft 3.9 ns, res 4.3 ns, ring 20 ns) | as set | sdc, constrained and slack pass; port skew 0.080 ns | the same |
| Frozen outline, die and core (goals of the limits) | 2,180.16 x 1,557.36 um, 2,159.04 x 1,542.24 um | equal; start utilization 52.06% (at most 52.14%) | the same |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | | routing check passes; 0 um on TopMetal2 | the same |
| Power at the workload, typical corner | | 51.09 mW | 57.67 mW |
| Static IR drop per rail | 3% | 0.037% VDD, 0.041% VSS | 0.042% VDD, 0.046% VSS |
| DC current density (own check) | kit limits | worst ratio 0.117, Metal1 | worst ratio 0.132, Metal1 |
| Clock trunks below Metal4 beyond pin access (rule report) | 0 | 0 um; 80,815 um on Metal4, 88,093 um on Metal5 | the same layout |
| Padded cells with five or more signal pins (rule report) | all | 8,566 of 8,566 | the same layout |
| Block shapes on reserved Metal5 tracks (rule report, abstract check) | 0 | 0 of 48,490; all 928 tracks open in the abstract | the same layout |
| DRC (no waiver), LVS, antennas | clean | 0 markers of 862 rules; LVS clean; 0 antenna nets | the same |
| Equivalence | proved | sign-off equiv passes; rtl check 9,907 of 10,110 registers proved, 203 multiplier bits on random runs | the same |
| Step overhead, step_cycles - 1152 x passes | 0 to 24 | 22 (6,934 cycles, 60.3 us) | 22 (53.3 us) |
| Size, planned from the first synthesis by unit | about 49,000 cells | 49,016 after synthesis, 59,684 in the final layout | the same |
| Mutants, all and control | 85%, 70% | 93.3%, 85% | the same |
| Coverage, lines and branches | 90% | 99.9%, 99.2% | the same |
| Scan shift through every chain (own check) | all chains | 8 chains, 11,192 bits, 0 wrong | the same netlist |
| Hand-off views equal to those rebuilt (sign-off `rebuilt`) | equal | abstract and five models equal | the same |
| Models' minimum clk period at slow against sign-off's | at least sign-off's | 7.344 ns against flat 7.3439 ns | the same |

## Size

The plan's first estimate of about 31,000 cells was corrected from the first
synthesis by unit and an area round on the search units (runs/rtl_area.rst),
and the specification gives the planned size as about 49,000 cells at
`LANES = 3`. Synthesis of the released RTL at the slow corner gives the cells
by unit in the table below (`make synth`, build/synth/cells_by_unit.txt).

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
`make signoff` runs it. The abstract LEF and the Liberty models (`func` at
slow, typical and fast, `shift` at slow and fast) are committed in views/,
and every sign-off run of either grade proves them equal to those just
built. The views serve both grades. They are listed in doc/integration.rst
(section Hand-off views) and runs/views.rst.

| View | Built by |
|---|---|
| GDS | the merged stream that sign-off judged |
| abstract LEF | pins by edge, TopMetal1 supply pins, obstructions that leave the 928 reserved Metal5 tracks open (`make check-abstract`) |
| Liberty, `func` slow / typical / fast, `shift` slow / fast | one session a corner, from extracted parasitics; minimum period set to the one sign-off supports (slow clk 7.344 ns, the model writer's nominal 6.959 ns replaced); within 1% of flat timing at both periods except hold at three `ring_in_data` inputs (up to 7.7 ps pessimistic) |
| netlist | final Verilog, with and without supply ports |
| SPEF | slow, typical and fast, as sign-off extracts them |
| SDC | `func` and `shift` for each grade, with budgets and exceptions resolved and reasons kept |

The rule script flow/kit_rules.tcl tightens the installed kit (clock trunks
on Metal4 and Metal5, padding of wide cells, reserved Metal5 tracks), and
`make rule-report-routed` writes the compliance report of the routed layout
(build/place/rule_report_routed.rpt), whose figures stand in the table above.

## Status

Both grades are signed off on one layout. The RTL is release 1.0's (commit
dc31936), and synthesis keeps the release's constraints, so the netlist is
byte for byte release 1.0's. The layout is closed at 7.692 ns from
placement on.

Closed for the 130 MHz grade:

- The constraints hold the clk period once per grade
  (constraints/sync_refiner_grade_115.sdc and _130.sdc), and every bound of
  one clk period follows it. Both configurations pass sdc, constrained and
  exceptions.
- The released layout missed 130 MHz by 0.055 ns, on the bank reads alone.
  Each bank clock pin is now scheduled its own offset ahead of its read
  registers (0.26 to 0.39 ns at slow without derates), and the worst read
  path has +0.348 ns. Hold keeps +0.037 ns, above release 1.0's thinnest
  +0.032 ns (runs/speed_grade_130.rst).
- The models carry the minimum period that sign-off supports, shift models
  were added, and the comparison with flat timing is given at both periods
  (runs/views.rst).

Still open:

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
  rest on its random runs.
- The skew at the slow corner is 0.499 ns against 0.6 ns, above the planned
  0.43 ns, because bank 1's pin arrives 0.435 ns ahead of its registers
  where its offset is 0.39 ns.
- The models' clk insertion delay at slow (1.213 to 1.797 ns) was not
  reconciled with the clock check's 1.370 to 1.869 ns, which is measured
  differently (runs/views.rst).
- The IR drop assumes a feed at every TopMetal1 pin shape. Metal density was
  not checked, DRC and LVS took the SRAMs as black boxes, and the fast corner
  times the SRAM with its -55 C view, the nearest the kit has.
- The abstract was checked by script and not in a chip-level router.
- Hold in `shift` at the fast corner has 37 ps of margin, the thinnest of
  the block.
- The 130 MHz power workload takes the period as a run argument in its
  configuration, beside the grade's constraints file; sign-off fails the
  power check if the two differ.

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
| views/ | committed abstract LEF and Liberty models, built by `make views` |
| signoff/ | sign-off configurations of both grades, the locked limits and the pending list |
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
| `make ci` | bench, mutants and coverage under the sign-off command; synthesis through placement with the floorplan checks and their bad cases, rule and early sign-off checks; equivalence of the placed netlist; four-state reset check; scan shift of the placed netlist |
| `make synth` | synthesis at the slow corner, cells by unit in build/synth |
| `make floorplan place cts route final` | the layout stages, each restarting from the saved stage before it |
| `make views` | the hand-off views from the final layout, with the abstract check and the model comparison |
| `make signoff` | rebuilds every stage from a clean checkout to GDS and views, runs the sign-off command for both grades and the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make own-checks` | scan shift, clock insertion delay and skew per corner, DC current density |
| `make clock-groups`, `make path-report`, `make path-classes`, `make picture-placed` | clock latency by sink group, the worst paths record, slack by path class with the bank clock leads, the placed picture |
| `make mutant-proofs`, `make mutant-formal` | equivalence proofs of mutant survivors, whole block and by unit |
| `make rule-report-routed` | the compliance report of the routed layout |

The test command is `bash .ci/run`. build/ may be a link to a folder outside
the checkout; every result is rebuilt from committed files.
