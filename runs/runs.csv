stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synthesis,lanes_3,9496388,-1.076,-131.49,,,,1850459,73809,LANES=3; ideal clocks; +0.27 ns by the layout estimate; equivalent to the RTL
synthesis,lanes_4,9496388,-1.096,-192.37,,,,2054934,88180,LANES=4 (package value); ideal clocks; +0.27 ns by the layout estimate; equivalent to the RTL
synthesis,lanes_6,9496388,-1.337,-372.29,,,,2490796,120625,LANES=6; ideal clocks; +0.32 ns by the layout estimate
synthesis,lanes_3_again,a66a486,-1.563,-105.92,,,,1845186,73349,LANES=3 (package value) after the lane sums were split; ideal clocks; +0.02 ns by the layout estimate; equivalent to the RTL
synthesis,lanes_4_again,a66a486,-1.688,-139.02,,,,2053694,88479,LANES=4; ideal clocks; +0.004 ns by the layout estimate
synthesis,lanes_6_again,a66a486,-2.250,-322.07,,,,2492950,120939,LANES=6; ideal clocks; +0.009 ns by the layout estimate
synthesis,lanes_3_ebe07d4,ebe07d4,-2.268,-154.30,,,,1812667,69762,LANES=3 after the accumulators lost their enables; ideal clocks; +0.05 ns by the layout estimate; equivalent to the RTL
synthesis,area_round,5acb712,-1.183,-211.99,,,,1586341,49042,LANES=3 after the area round; ideal clocks; layout estimate met with 0.01 ns; equivalent to the RTL
place,signoff_fixes,c9cbd74,0.939,0,,,,1836641,,netlist of aeb2697 (LANES=3); slow corner with ideal clocks; every port buffered
cts,signoff_fixes,c9cbd74,1.07,0,0.10,,,1899027,,slow and fast corners; hold repaired with 0.15 ns at the bank clock pins; 202 hold buffers
route,signoff_fixes,c9cbd74,1.07,0,0.10,,0,1903580,,global-route parasitics; 183 hold buffers; 0 router markers; rule report clean
signoff,full_first,5c976b5,-6.428,-10.6,0.027,,0,1906568,63832,first full sign-off; func setup +1.277 at slow; failed electrical (81 ports unbuffered) slack (shift reset bound) rtl mutants record
signoff,full_second,c9cbd74,1.041,0,0.073,,0,1903579,63238,27 checks passed; DRC and LVS clean; rtl open (RTL newer than the netlist); stale mutants row removed
signoff,area_round,e4f9db4,1.256,0,0.065,,,1845619,59243,netlist of 5acb712; --only logic timing layout with --record: all passed incl. rtl; drc lvs gatesim and function not run
signoff,full_d3c6ff7,d3c6ff7,1.256,0,0.065,0,0,1845619,59243,SIGNOFF PASS; RTL 5acb712; both modes at slow typ fast; DRC 0 LVS clean; own checks pass
cts,bank_pins,6ecf24e,0.86,0,0.10,,,,,stock tree with 34 buffers holding the nine SRAM clock pins back to the registers' mean; skew 0.137 ns slow by nominal extraction
signoff,views_d09280e,d09280e,0.948,0,0.032,0,0,1851069,59654,RTL dc31936; bank clock pins balanced; 30 passed; failed record only (figures moved); own checks pass
signoff,release_1.0,dcca57a,0.948,0,0.032,0,0,1851069,59654,clean checkout; make signoff --record then --release: SIGNOFF PASS 31 checks; views rebuilt equal; own checks pass
signoff,release_130_timing,f288753,-0.055,-0.131,0.032,0,,,,release 1.0 layout timed at 7.692 ns; 5 bank read endpoints miss; every other class at least +0.204 ns
cts,bank_offsets_1,29c338a,0.318,0,0.035,,,,,bank 0 offset 0.27 ns; four pins moved up their branch; skew 0.499/0.317/0.219 ns; sign-off timing only
cts,bank_offsets_2,29c338a,0.348,0,0.037,,,,,bank 0 offset 0.30 ns; every bank read at least +0.348 ns at 7.692 ns; skew 0.499/0.311/0.216 ns; sign-off timing only
signoff,grade_115,70a6243,1.351,0,0.037,0,0,1849686,59684,full run with --record at 8.695 ns: SIGNOFF PASS 30 passed
signoff,grade_130,70a6243,0.348,0,0.037,0,0,1849686,59684,full run with --record at 7.692 ns: SIGNOFF PASS 30 passed; power 57.67 mW
signoff,release_1.1,33c3e71,0.348,0,0.037,0,0,1849686,59684,clean checkout; make signoff --record (both grades SIGNOFF PASS 30) then --release each: SIGNOFF PASS 31 at 115 and 130 MHz; views rebuilt equal; own checks pass
signoff,spares_trial_1,017e173,0.194,0,0.063,,,,,spares after timing-driven placement and legalized with the rest; lanes +0.194; removal of ring_rst_n in shift +0.029; sign-off timing only (working state before the commit)
signoff,spares_trial_2,017e173,0.224,0,0.076,,,,,grid and channel clusters pinned before placement; repair sees reset removal; bank 3 lead short; sign-off timing only (working state before the commit)
signoff,spares_trial_3,017e173,0.148,0,0.074,,,,,overshooting bank pad taken out; bank 3 +0.148; sign-off timing only (working state before the commit)
signoff,spares_trial_4,017e173,0.298,0,0.072,,,,,eight groups a bank pinned along its pin edge; setup repair aims 0.1 ns above zero; sign-off timing only (working state before the commit)
signoff,spares_trial_5,017e173,0.364,0,0.055,,,,,setup repair aims 0.2 ns above zero; sign-off timing only (working state before the commit)
signoff,spares_trial_6,017e173,0.369,0,0.073,,,,,eleven groups a bank from end to end; the committed layout; sign-off timing only
signoff,grade_115,017e173,1.372,0,0.073,0,0,1874262,61439,layout of 017e173 with 1719 spares and views of 58b47ab; make signoff-run --record at b988ae8 at 8.695 ns: SIGNOFF PASS 30 passed; power 51.17 mW
signoff,grade_130,017e173,0.369,0,0.073,0,0,1874262,61439,same run at 7.692 ns: SIGNOFF PASS 30 passed; power 57.76 mW; own checks pass
signoff,release_1.2,ecefb99,0.369,0,0.073,0,0,1874262,61439,clean checkout; make signoff --record (both grades SIGNOFF PASS 30; record unchanged; final DEF equal to 017e173's) then --release each: SIGNOFF PASS 31 at 115 and 130 MHz; views rebuilt equal; own checks pass
eco_layout,weak_steps_first,5228864,1.345,0,0.073,,0,1874262,61439,first mapping: prep_cell[1] itself on the step copy's multiplexer; its new wire cost 26 ps into half_fh3; sign-off parasitics and slack at 115 MHz only
eco_layout,weak_steps,fe80923,1.372,0,0.073,,0,1874262,61439,select from the inverted prep_cell[1]; 18 spares in use; 57 nets rerouted; router 0 violations
signoff,eco_115,f24ac6d,1.372,0,0.073,0,0,1874262,61439,revision at 8.695 ns: signoff run --record SIGNOFF PASS 31 passed; frozen 0 changes; power 51.17 mW
signoff,eco_130,f24ac6d,0.369,0,0.073,0,0,1874262,61439,revision at 7.692 ns: same run side by side: SIGNOFF PASS 31 passed; own checks of the revision pass; power 57.76 mW
signoff,release_1.3,1feb00b,0.369,0,0.073,0,0,1874262,61439,clean checkout; make signoff --record (release 1.2 layout equal to its checksum; both revision grades SIGNOFF PASS 31; record unchanged; own checks pass; 108 min) then --release each: SIGNOFF PASS 32 at 115 and 130 MHz
ci,fold,52e8c9b,,,,,,1726777,57910,fresh clone; bash .ci/run with empty HOME: bench 15/15 coverage 99.932/99.211 mutants 93.3/85 on the head RTL; synthesis 49027 cells; placed 52.06% start utilization; placed netlist equivalent; 11 min 13 s at CI_THREADS=6
synthesis,gates_2_0,17ddcfe,-1.071,-198.24,,,,1570944,47045,60 new clock gates on load conditions; ideal clocks; 10114 registers; 47036 cells by unit
place,gates_2_0_pins,93c95e4,0.241,0,,,,,,pins from release 1.3's abstract (placer had moved 129 of 159: -0.172 ns); start utilization 51.60%; gate enables worst +1.960 ns
cts,gates_2_0_pins,93c95e4,0.49,0,0.10,,,,,295 hold buffers with scan_en hold timed as in shift; gate enables worst +0.809 ns (res_tdata gate from res_tready)
route,gates_2_0_pins,93c95e4,0.56,0,0.10,0,0,,,one gcell edge 1 track over its adjusted capacity with free tracks; 318 hold buffers; router 0 violations
signoff,power_115,93c95e4,1.559,0,0.059,,,,,p20b_115: power ir slack clocks electrical only; power 42.607 mW; workload_ns 992457.089
signoff,power_130,93c95e4,0.556,0,0.059,,,,,p20b_130: the same checks; power 48.080 mW; workload_ns 879287.905; path classes: every endpoint below 1 ns has a spare in reach
signoff,gates_2_0_115,675606e,1.559,0,0.059,0,0,1147684,59690,make signoff-build then signoff run --record: SIGNOFF PASS 30 passed; power 42.607 mW; own checks pass
signoff,gates_2_0_130,675606e,0.556,0,0.059,0,0,1147684,59690,same layout at 7.692 ns: SIGNOFF PASS 30 passed; power 48.080 mW; 74 min for build and both runs
signoff,release_2.0,b51d35b,0.556,0,0.059,0,0,1147684,59690,clean checkout; make signoff --record (final DEF equal to 675606e's build; both grades SIGNOFF PASS 30; record unchanged; own checks pass; 102 min) then --release each: SIGNOFF PASS 31 at 115 and 130 MHz
ci,release_2.0,b51d35b,,,,,,,,fresh clone; bash .ci/run with empty HOME: bench 15/15 coverage 99.932/99.204 mutants 96.7/90; placed 51.60% start utilization; placed netlist equivalent; port traces 22/22 and bad case; 19 min 7 s at CI_THREADS=4
signoff,sb115,b7762c9,,,,,,,,mended scoreboard on release 2.0's RTL; signoff run --only lock design bench coverage mutants: SIGNOFF PARTIAL 5 passed; bench 11/11 at 8.695 ns; coverage 99.932/99.204; mutants 96.7/90 with survivors 19 98 109 (draw and verdicts as gates_2_0_115)
signoff,sb130,b7762c9,,,,,,,,the same with signoff/sync_refiner_130.toml: SIGNOFF PARTIAL 5 passed; bench 11/11 (sign-off applies design.json's 8.695 ns); coverage 99.932/99.204; mutants 96.7/90 with survivors 19 98 109
bench,verilator_7692,9062945,,,,,,,,make sim-verilator SIM_PERIOD_NS=7.692 with the mended scoreboard: 11 of 11 BENCH PASS
bench,check_outputs,9062945,,,,,,,,make check-outputs with the mended scoreboard: 22 of 22 traces equal to release 1.3 and every run BENCH PASS at 8.695 and 7.692 ns; check-outputs-bad fails as required (2 of 22 differ)
bench,scoreboard_cases,073b9ed,,,,,,,,make scoreboard-cases: release 2.0's package fails two_fresh at 110000 and the mended passes; both fail stale at 117000; 41 s; fails with release 2.0's package in the mended slot
power,compact_115,ea0cf35,,,,,,,,breakdown of sign-off's power run in build/signoff/compact (SIGNOFF PASS 30 passed): 40.814 mW against release 2.0's 42.607 mW (p20b_115) under the 42.61 mW ceiling; clock tree -1.490 mW with 2090 buffers in place of 3212; logic -0.262 mW; kinds sum to the total within 0.0001%
place,compact_trial,5c61464,0.923,0,,0,,1070106,,make trial-route-compact: the 80% outline with release 2.0's cell settings and place density 0.70; rows 58.76% (60.35% padded); WNS at global route +1.211 ns; overflow 6203 tracks at first and 0 after 4 rounds; tightest 101%
place,compact_density_075,316e800,,,,,,,,place density 0.75 on the compact outline: the placement stage stopped at 86.0% around spare group bank6g8 (limit 85%)
place,compact_no_td_buffers,316e800,0.895,0,,,,1061038,,-keep_resize_below_overflow 0: synthesis buffers kept and 2228 repair buffers; 2208 um2 more than with the timing-driven buffering; dropped
place,compact_remove_buffers,316e800,,,,,,,,synthesis buffers removed before placement as well: 4464 repair buffers and 91.6% around spare group bank7g2; placement stage stopped; dropped
cts,compact_d100,316e800,1.47,0,0.10,,,1105200,57004,cluster diameter 100 um against 60 um: 2146 tree buffers against 3077 (-12400 um2) at the same WNS
place,compact_recovered,5c61464,1.129,0,,0,,1057839,,diamond lattice (46 clusters) and buf_1 scan-enable leaves; rows 58.09% (59.67% padded); global route no overflow, tightest 98%
signoff,compact_first,f125513,1.563,0,0.080,0,0,1112935,57514,signoff run --record on the main build: SIGNOFF PASS 30 passed; power 40.814 mW; five tree leaves without loads (taken out in the next layout)
signoff,compact_final,aace9bf,1.560,0,0.085,0,0,1111674,57363,signoff run --record on the main build of the final layout (five idle tree leaves taken out): SIGNOFF PASS 30 passed; power 40.758 mW; wrote the derivative's rows of runs/signoff.csv
signoff,main_release_bars,aace9bf,,,,,,,,signoff run --release on the main build for sync_refiner sync_refiner_130 and sync_refiner_compact: SIGNOFF PASS 31 passed each (27 28 and 27 min side by side); not a clean checkout
ci,compact,aa3c902,,,,,,,,fresh clone; bash .ci/run with empty HOME and CI_THREADS=4: SIGNOFF lock design bench mutants coverage pass; derivative placement floorplan check and its over-bound case; scoreboard cases pass; 17 min 3 s
power,compact_final_breakdown,2788516,,,,,,,,breakdown by kind unit clock group and phase made again on the final layout from the compact_final sign-off run: kinds sum to 40.758 mW (0.0000 %); clock tree 8.278 mW (-1.515 against 2.0); activity table unchanged; sum check fails on the table cut to 100000 lines
eco,fix_layout_2_0,88f1970,0.56,0,0.10,0,0,,,make eco-layout on release 2.0's final database checked against its checksum: pass_valid and judge_valid D moved to take and best_last; NOR3 _2946_/C tied high through spare_r3c06_inv1; 6 nets rerouted on Metal2-Metal3; 0 route DRC; 0 antenna; slack at the layout SDC (7.692 ns) from the global route estimate
eco,fix_layout_compact,88f1970,1.52,0,0.10,0,0,,,make eco-layout CONFIG=sync_refiner_compact on the derivative's final database of release 2.1 checked against its checksum: the same mapping through spare_r4c06_inv1; 6 nets rerouted; 0 route DRC; 0 antenna; slack at 8.695 ns from the global route estimate
signoff,fix_try,88f1970,1.559,0,0.059,0,0,,,signoff run --only on the first patch: equiv and rtl FAIL on 44 record_data bits where the patch had dropped the overrun record's cell and lock selects; the selects were kept and both pass (run fix_try again at cacb49a)
signoff,fix,6959cd7,1.559,0,0.059,0,0,1147684,59690,signoff run --record on the main build of release 2.0's changed layout at 115 MHz: SIGNOFF PASS 32 passed with faults; power 42.607 mW; cells added removed resized moved 0; nets rerouted 6
signoff,fix_130,6959cd7,0.556,0,0.059,0,0,1147684,59690,signoff run --record at 130 MHz on the same layout: SIGNOFF PASS 32 passed with faults; power 48.08 mW
signoff,compact_fix,6959cd7,1.560,0,0.085,0,0,1111674,57363,signoff run --record on the main build of the derivative's changed layout: SIGNOFF PASS 32 passed with faults; power 40.758 mW; nets rerouted 6
bench,overrun_sweep,6959cd7,,,,,,,,test=overrun_sweep in Verilator with sign-off's options: revised RTL passes at 8.695 and 7.692 ns (3.4 s); release 2.0's RTL fails by the hang at offset -8; each of release 2.0's three terms caught
proof,overrun_formal,44c7afc,,,,,,,,make overrun-formal: four properties proved by PDR (20 13 166 s); make overrun-formal-bad: release 2.0 counterexamples at cycles 103 and 17; k-induction at depth 30 left the record property undecided
checks,watchdog,51afe91,,,,,,,,make watchdog-check -hang -late -fix: T = 6976 cycles quiet on 22 bench runs of release 2.0's RTL and the healthy late starts; fires on the probe's hang at offsets 0 and +2 and on limits below each gap
ci,fix,4ff8350,,,,,,,,fresh clone; bash .ci/run with empty HOME and CI_THREADS=4: fix configuration lock design bench mutants coverage and released lock design bench pass; 14 min 35 s
signoff,fix_release_bars,6959cd7,,,,,,,,signoff run --release on the main build for sync_refiner_fix sync_refiner_fix_130 and sync_refiner_compact_fix: SIGNOFF PASS 33 passed each with the record compared (37 37 and 38 min side by side at -j 5); not a clean checkout
bench,block_rules,244511f,,,,,,,,project bench (locked bench with tests/bench patches) on rtl/ in Verilator: twelve runs pass at 8.695 and 7.692 ns; the cases of BR-1 to BR-4 fail on release 2.2's RTL; the offset case fails at 290 with RV-1's term taken out
checks,scan_capture,ef4d830,,,,,,,,make check-scan-capture on the final netlist with seed 2: 92 gates closed 47 open 126 observed 10019 bits 0 wrong; bad case with every SCE on scan_mode: 3084 wrong
place,compact_density,7cc7a5e,,,,,,,,compact placement at 0.70 on the netlist before RV-1's mend stopped at 0.860 placed density around bank7g1 (limit 0.85); 0.68 gave 0.828 but on the final netlist left bank 8's read registers 61.9 um from a gate group (limit 30 um); the final netlist at 0.70 passes both (0.829 and 27.7 um)
layout,block_3_0,f5dd251,0.36,0,0.10,0,0,1148633,60266,flow figures at 7.692 ns: placement WNS -0.067 against -0.43; route and final +0.36 setup and +0.10 hold; 0 route DRC; final DEF 94f2eec2...; rebuilt at 4 threads in a clean clone to the same checksum
layout,compact_3_0,f5dd251,1.50,0,0.10,0,0,1109518,57449,flow figures at 8.695 ns: placement WNS +1.174; route and final +1.50 setup and +0.10 hold; 0 route DRC; final DEF 3b9c2b51...; rebuilt in a clean clone to the same checksum
signoff,release_3_0,b26bf5a,1.373,0,0.056,0,0,1148633,60266,signoff run --record on the main build at 115 MHz: SIGNOFF PASS 31 passed with 10 faults caught; power 42.707 mW; workload_ns 992457.089; mutants 96.7/95
signoff,release_3_0_130,b26bf5a,0.370,0,0.056,0,0,1148633,60266,signoff run --record on the main build at 130 MHz: SIGNOFF PASS 30 passed; power 48.194 mW; workload_ns 879287.905
signoff,release_3_0_compact,7110014,1.465,0,0.061,0,0,1109518,57449,signoff run --record on the main build of the compact derivative: SIGNOFF PASS 30 passed; power 40.832 mW; workload_ns 992457.089
checks,own_3_0,f5dd251,,,,,,,,make own-checks and own-checks-compact pass: scan shift 11192 bits 0 wrong; scan capture 76/63 and 82/57 gates closed/open 0 wrong with bad cases failing; reset-x; clk skew at slow 0.524 and 0.454 ns; current density worst ratio 0.146 and 0.112 (Metal1); port traces 20 of 22 with the listed weak run; abstract same as release 1.3's
place,read_rows,e5ace54,0.252,0,,,,,,place stage with the read-row step: block 5 registers moved then 0; placement WNS +0.252 ns (from -0.067); every bank within 27.7 um of a gate group; compact at 0.68: 0.819 spare density and 27.7 um (0.857 at 0.70; 0.829 at 0.69)
signoff,partial_3_0,9ffdb03,1.585,0,0.092,0,0,1142300,59425,signoff run --only (layout timing power ir goals; no bench mutants coverage faults gatesim rtl drc lvs) at 115 MHz on the read-row layout: 21 passed; goals failed only on step_overhead_cycles which needs the bench; power 42.39 mW
signoff,partial_3_0_130,9ffdb03,0.582,0,0.092,0,0,1142300,59425,the same at 130 MHz: 21 passed; goals failed only on step_overhead_cycles; power 47.836 mW
signoff,partial_3_0_compact,295f37c,1.538,0,0.097,0,0,1117300,58460,the same for the compact derivative at 0.68: 21 passed; goals failed only on step_overhead_cycles; power 40.419 mW
ci,release_3_0,616d560,,,,,,,,fresh clone; bash .ci/run with empty HOME and CI_THREADS=6: lock design bench mutants coverage pass on the project bench; placement and placed-design checks with the read-row step; scan shift and scan capture with bad cases; port traces with the listed weak change and the bad case caught on stalls; derivative's placement; scoreboard cases; 22 min 43 s
signoff,record_3_0,0d074f3,1.585,0,0.092,0,0,1142259,59425,signoff run --record on the main build of the read-row layout (final DEF of 9ffdb03) at 115 MHz: SIGNOFF PASS 31 passed; faults 10 of 10; power 42.390 mW; workload_ns 992457.089; record committed at 1aa91f4
signoff,record_3_0_130,0d074f3,0.582,0,0.092,0,0,1142259,59425,the same layout at 130 MHz: SIGNOFF PASS 30 passed; power 47.836 mW; workload_ns 879287.905
signoff,record_3_0_compact,0d074f3,1.538,0,0.097,0,0,1117255,58460,signoff run --record of the compact derivative (final DEF of 295f37c): SIGNOFF PASS 30 passed; power 40.419 mW; workload_ns 992457.089
checks,own_3_0_record,0d074f3,,,,,,,,make own-checks and own-checks-compact pass on the read-row layouts: scan shift 11192 bits 0 wrong; scan capture 76/63 and 84/55 gates closed/open 0 wrong with bad cases failing (2287 and 3008 wrong); reset-x 144 and 92; clk skew at slow 0.466 and 0.459 ns; current density worst ratio 0.152 and 0.128 (Metal1); port traces 20 of 22 with the listed weak run; abstract same as release 1.3's
signoff,release_3_0,1aa91f4,1.585,0,0.092,0,0,1142259,59425,clean clone built from 0d074f3 (both final DEFs equal to their checksums) and brought to 1aa91f4 (record only); signoff run --release at 115 MHz: SIGNOFF PASS 31 passed (lock not applicable outside the project folder); record 18 of 18
signoff,release_3_0_130,1aa91f4,0.582,0,0.092,0,0,1142259,59425,the same clone at 130 MHz with --release: SIGNOFF PASS 30 passed; record 18 of 18
signoff,release_3_0_compact,1aa91f4,1.538,0,0.097,0,0,1117255,58460,the same clone for the compact derivative with --release: SIGNOFF PASS 30 passed; record 18 of 18
checks,own_release_3_0,1aa91f4,,,,,,,,make own-checks and own-checks-compact in the release clone pass with their bad cases
ci,release_3_0_head,2b6deb4,,,,,,,,fresh clone; bash .ci/run with empty HOME and CI_THREADS=6 passed in 22 min 52 s
