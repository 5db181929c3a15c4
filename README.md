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

The block is one flat level, `sync_refiner`, on IHP SG13G2 at 115 MHz, with
three correlator lanes (`LANES = 3`).

| Routed layout | Placed cells by unit |
|---|---|
| ![Routed layout](doc/layout.png) | ![Placed cells by unit](doc/placed.png) |

## Release 1.0

Release 1.0 is commit dcca57a (tag `v1.0`). In a clean checkout of it, with
an empty build folder, `make signoff SIGNOFF_FLAGS=--record` ended
`SIGNOFF PASS` (30 passed, record renewed with the committed figures) in
51 minutes, and `signoff run signoff/sync_refiner.toml --release` then ended
`SIGNOFF PASS sync_refiner: 31 passed; not applicable: frozen, levels,
faults` in 16 minutes. Every own check passed, the rule report is clean and
signoff/pending is empty. The run is recorded in runs/signoff_release.rst.

## Targets and results

Figures are from the release run at commit dcca57a unless the row names
another run. The clk latency and skew with sign-off parasitics come from
`make clock-groups` on the sign-off layout of the same commit's RTL and
flow.

| Target | Limit | Measured |
|---|---|---|
| Main clock, setup at slow 1.08 V 125 C with 5% OCV and 0.26 ns uncertainty | 8.695 ns (115 MHz) | +0.948 ns slack (typical +2.470, fast +3.063) |
| Hold in `func`, fast, typical and slow corners, 50 ps uncertainty | 0 | +0.056 ns fast, +0.124 typical, +0.243 slow |
| Ring clock, 20 MHz, and scan shift at 25 MHz (mode `shift`) | 50 ns, 40 ns | shift setup +7.653 ns, hold +0.032 ns (fast) |
| clk insertion delay, flops and SRAM clock pins | 2.7 ns | 1.830 ns slow, 0.808 ns fast (sign-off parasitics) |
| clk skew, flops and the nine SRAM clock pins | 0.6 ns | 0.148 ns slow, 0.104 typical, 0.083 fast (sign-off parasitics); own check 0.171 / 0.092 / 0.062 |
| Port budgets from the mean clock arrival (fft 3.9 ns, res 4.3 ns, ring 20 ns) | as set | sdc, constrained and slack checks pass; port skew 0.076 ns |
| Frozen outline, die and core (goals of the limits) | 2,180.16 x 1,557.36 um, 2,159.04 x 1,542.24 um | equal; start utilization 52.06% (at most 52.14%) |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | | routing check passes; 0 um of wire on TopMetal2 |
| Static IR drop per rail | 3% | 0.042% VDD, 0.038% VSS (fed over every TopMetal1 pin) |
| DC current density (own check) | kit limits | worst ratio 0.097, on Metal1 |
| Clock trunks below Metal4 beyond pin access (rule report) | 0 | 0 um; 77,435 um on Metal4, 85,819 um on Metal5 |
| Padded cells with five or more signal pins (rule report) | all | 8,576 of 8,576 (100%) |
| Block shapes on reserved Metal5 tracks (rule report, abstract check) | 0 | 0 of 47,365; all 928 tracks open in the abstract |
| DRC (no waiver), LVS, antennas | clean | 0 markers of 862 rules; LVS clean; 0 antenna nets |
| Equivalence, every x of the reference free | proved | synthesized and placed netlists equal (exit 0); sign-off rtl check 9,907 of 10,110 registers proved, 203 multiplier bits on random runs |
| Step overhead, step_cycles - 1152 x passes | 0 to 24 | 22 (6,934 cycles, 6 passes) |
| Size, planned from the first synthesis by unit | about 49,000 cells | 49,016 after synthesis, 59,654 placed |
| Mutants, all and control | 85%, 70% | 93.3%, 85% |
| Coverage, lines and branches | 90% | 99.9%, 99.2% |
| Scan shift through every chain (own check) | all chains | 8 chains, 11,192 bits, 0 wrong |
| Hand-off views equal to those rebuilt (sign-off `rebuilt`) | equal | abstract and three models equal |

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
`make signoff` runs it. The abstract LEF and the Liberty models at the slow,
typical and fast corners are committed in views/, and every sign-off run
proves them equal to those just built. The views, their builds and sizes are
listed in doc/integration.rst (section Hand-off views) and runs/views.rst.

| View | Built by |
|---|---|
| GDS | the merged stream that sign-off judged |
| abstract LEF | pins by edge, TopMetal1 supply pins, obstructions that leave the 928 reserved Metal5 tracks open (`make check-abstract`) |
| Liberty, slow / typical / fast | one session a corner, from extracted parasitics in `func`; within 1% of flat timing except five port checks, which are at most 7 ps off |
| netlist | final Verilog, with and without supply ports |
| SPEF | slow, typical and fast, as sign-off extracts them |
| SDC | `func` and `shift` with budgets and exceptions resolved, reasons kept |

The rule script flow/kit_rules.tcl tightens the installed kit (clock trunks
on Metal4 and Metal5, padding of wide cells, reserved Metal5 tracks), and
`make rule-report-routed` writes the compliance report of the routed layout
(build/place/rule_report_routed.rpt), whose figures stand in the table above.

## Status

The block is signed off at release 1.0. Its RTL (commit dc31936) differs
from the frozen RTL of commit 5acb712 only in two reads that could leave x
(runs/equivalence_x.rst), and the outline is unchanged.

Closed in this release:

- The outline is frozen: the floorplan stage takes the die and core as
  settings and stops above 52.14% starting utilization, and the limits hold
  both areas as goals (runs/frozen_outline.rst).
- The clk tree holds its nine SRAM clock pins back to the registers' mean
  arrival, which took the skew from 0.507 to 0.148 ns at the slow corner. A
  trunk and spine designed from the floorplan were tried three times and
  were worse at every corner (runs/clock_tree.rst).
- The equivalence job takes every x of the RTL's reference as free. Two reads
  that could leave x were closed in the RTL, and the x that the reference
  still lists come from the way it is written (runs/equivalence_x.rst).
- Capture in scan mode is timed in `shift` at 25 MHz, with `scan_en` free,
  for every path into a scan flip-flop. At-speed capture is not timed and not
  supported.
- The hand-off views are built by make and proved rebuilt by sign-off.
- The worst paths are reported by unit (runs/worst_paths.rst): setup in the
  bank read registers (+0.948 ns at slow), hold from the input ports
  (`scan_in` and the FFT stream, +0.056 ns at fast).

Still open:

- Three of the five mutant survivors are neither caught nor proved equal:
  the bank read register's hold path and the idle countdowns of lanes 1 and
  0. No port shows them by the RTL's argument, but the equivalence tool left
  every whole-block proof undecided, and unit-level proofs with open formal
  tools proved only the two lost resets (`make mutant-formal`: `cfg_apply`
  at the release commit, `generation` with invariants added after it).
  `make mutant-proofs` and `make mutant-formal` fail until the rest are
  decided
  (runs/mutants_survivors.rst). The sign-off mutants figures (93.3% and 85%)
  pass their limits.
- Sign-off's rtl check proves 9,907 of 10,110 registers. The other 203
  compare points are bits of the lanes' and the ramp's multipliers, which
  rest on its random runs.
- The IR drop assumes a feed at every TopMetal1 pin shape. Metal density was
  not checked, DRC and LVS took the SRAMs as black boxes, and the fast corner
  times the SRAM with its -55 C view, the nearest the kit has.
- The abstract was checked by script and not in a chip-level router, and the
  models cover `func` only.
- Hold in `shift` at the fast corner has 32 ps of margin, the thinnest of
  the block.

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
| constraints/ | SDC of the modes `func` and `shift` |
| flow/ | the layout flow: setup, floorplan, power grid, scan, placement, clock tree, routing, final stage, views |
| scripts/ | own checks and reports: floorplan targets, rule report, clock reports, current density, abstract check, model comparison, worst paths, pictures |
| views/ | committed abstract LEF and Liberty models, built by `make views` |
| signoff/ | sign-off configuration, the locked limits and the pending list |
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
| `make signoff` | rebuilds every stage from a clean checkout to GDS and views, runs the sign-off command and the own checks (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make own-checks` | scan shift, clock insertion delay and skew per corner, DC current density |
| `make clock-groups`, `make path-report`, `make picture-placed` | clock latency by sink group, the worst paths record, the placed picture |
| `make mutant-proofs`, `make mutant-formal` | equivalence proofs of mutant survivors, whole block and by unit |
| `make rule-report-routed` | the compliance report of the routed layout |

The test command is `bash .ci/run`. build/ may be a link to a folder outside
the checkout; every result is rebuilt from committed files.
