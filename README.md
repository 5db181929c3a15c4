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

![Routed layout](doc/layout.png)

## Targets and results

Figures are from `make signoff` at commit d3c6ff7 (RTL frozen at 5acb712),
recorded in runs/signoff_full.rst, unless the row names another run. The
sign-off command ended `SIGNOFF PASS` with 30 checks passed.

| Target | Limit | Measured |
|---|---|---|
| Main clock, setup at slow 1.08 V 125 C with 5% OCV and 0.26 ns uncertainty | 8.695 ns (115 MHz) | +1.256 ns slack (typical +2.580, fast +3.137) |
| Hold, fast and slow corners, 50 ps uncertainty | 0 | +0.071 ns fast, +0.290 ns slow |
| Ring clock, 20 MHz, and scan shift at 25 MHz (mode `shift`) | 50 ns, 40 ns | shift setup +7.624 ns, hold +0.065 ns |
| clk insertion delay, flops and SRAM clock pins (own check) | 2.7 ns | 1.671 ns slow, 0.736 ns fast |
| clk skew, flops and the nine SRAM clock pins (own check) | 0.6 ns | 0.507 ns slow, 0.230 ns fast, 0.335 ns typical |
| Port budgets from the mean clock arrival (fft 3.9 ns, res 4.3 ns, ring 20 ns) | as set | sdc, constrained and slack checks pass; port skew 0.084 ns |
| Outline 1.4:1 at 52% starting utilization | 1.4, 52% | die 2,180.16 x 1,557.36 um, core 2,159.04 x 1,542.24 um (1.3999), 52.06% |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | | routing check passes; 0 um of wire on TopMetal2 |
| Static IR drop per rail | 3% | 0.056% VDD, 0.042% VSS (fed over every TopMetal1 pin) |
| DC current density (own check) | kit limits | worst ratio 0.094, on Metal1 |
| Clock trunks below Metal4 beyond pin access (rule report) | 0 | 0 um; 79,058 um on Metal4, 84,232 um on Metal5 |
| Padded cells with five or more signal pins (rule report) | all | 8,552 of 8,552 (100%) |
| Block shapes on reserved Metal5 tracks (rule report) | 0 | 0 of 47,122 |
| DRC (no waiver), LVS | clean | 0 markers of 862 rules; LVS clean |
| Step overhead, step_cycles - 1152 x passes | 0 to 24 | 22 (6,934 cycles, 6 passes) |
| Size | about 31,000 cells | 49,042 cells after synthesis, 59,243 placed (open) |
| Mutants, all and control | 85%, 70% | 90%, 75%; 93% and 85% with the bench of bdd3ecb (run alone) |
| Coverage, lines and branches | 90% | 99.9%, 99.2% |
| Scan shift through every chain (own check) | all chains | 8 chains, 11,192 bits, 0 wrong |

## Status

The RTL is frozen at commit 5acb712. The frozen outline is a die of
2,180.16 x 1,557.36 um (3.395 mm2) and a core of 2,159.04 x 1,542.24 um
(3.330 mm2) at a starting utilization of 52.06%, and it stays unchanged from
here on. The block is signed off by the run above, with an empty
signoff/pending.

Still open:

- The block has 49,042 cells after synthesis against the planned 31,000
  (runs/rtl_area.rst). LANES = 3 is the allowed count nearest that figure.
- The hand-off views besides GDS and netlist (abstract LEF, Liberty for both
  corners, SPEF, SDC by mode) are not built by the Makefile yet.
- The IR drop assumes a feed at every TopMetal1 pin shape. Metal density
  was not checked, and DRC took the SRAMs as black boxes.
- The equivalence checks take x of the RTL's reference as don't care, as the
  reference reports x on parallel selects whose source was not traced.
- The fast corner times the SRAM with its -55 C view, the nearest the kit
  has. No capture mode is timed, since only func and shift are specified.
- The block is flat, so no flat timing across a hierarchy applies.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | behaviour, bit for bit: capture, search arithmetic, decision, ring, resets |
| doc/interface.rst | ports, fft_tuser, result record, register map, requests that meet |
| doc/floorplan.rst | floorplan, clock trees, power grid and layout rules, with derived sizes |
| doc/integration.rst | notes for the chip: clocks, resets, supply, reserved tracks, scan, views |
| doc/design_review.rst | review findings, their fixes and the runs that cover them |
| runs/ | the table of runs (runs.csv) and a record of each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, package first |
| model/, tb/ | bit-exact reference model and the self-checking testbench |
| tests/ | scan shift testbench, own test inputs (tests/cases) and fault makers for the own checks |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/ | the layout flow: setup, floorplan, power grid, scan, placement, clock tree, routing, final stage |
| scripts/ | own checks: floorplan targets, rule report, clock report, current density, pictures |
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
| `make ci` | bench, mutants and coverage under the sign-off command; synthesis through placement with the floorplan, rule and early sign-off checks; equivalence of the placed netlist; four-state reset check; scan shift of the placed netlist |
| `make synth` | synthesis at the slow corner, cells by unit in build/synth |
| `make floorplan place cts route final` | the layout stages, each restarting from the saved stage before it |
| `make signoff` | rebuilds every stage from a clean checkout to GDS, runs the sign-off command and the own checks |
| `make own-checks` | scan shift, clock insertion delay and skew per corner, DC current density |

The test command is `bash .ci/run`. build/ may be a link to a folder outside
the checkout; every result is rebuilt from committed files.
