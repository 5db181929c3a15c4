name,figure,value
sync_refiner,bench_passes,6
sync_refiner,bench_step_cycles,6934
sync_refiner,cell_area_um2,1.14226e+06
sync_refiner,core_area_um2,3.32976e+06
sync_refiner,die_area_um2,3.39529e+06
sync_refiner,excepted_endpoints,1250
sync_refiner,exceptions,24
sync_refiner,hold_slack_ns,0.091728
sync_refiner,max_delays_ns,48.695
sync_refiner,period_ns,8.695
sync_refiner,power_mw,42.3899
sync_refiner,setup_slack_ns,1.58479
sync_refiner,step_overhead_cycles,22
sync_refiner,synth_cells,47153
sync_refiner,timed_endpoints,57640
sync_refiner,wire_length_um,3.56036e+06
sync_refiner_130,bench_passes,6
sync_refiner_130,bench_step_cycles,6934
sync_refiner_130,cell_area_um2,1.14226e+06
sync_refiner_130,core_area_um2,3.32976e+06
sync_refiner_130,die_area_um2,3.39529e+06
sync_refiner_130,excepted_endpoints,1250
sync_refiner_130,exceptions,24
sync_refiner_130,hold_slack_ns,0.091728
sync_refiner_130,max_delays_ns,47.692
sync_refiner_130,period_ns,7.692
sync_refiner_130,power_mw,47.8355
sync_refiner_130,setup_slack_ns,0.581794
sync_refiner_130,step_overhead_cycles,22
sync_refiner_130,synth_cells,47153
sync_refiner_130,timed_endpoints,57640
sync_refiner_130,wire_length_um,3.56036e+06
sync_refiner_compact,bench_passes,6
sync_refiner_compact,bench_step_cycles,6934
sync_refiner_compact,cell_area_um2,1.11725e+06
sync_refiner_compact,core_area_um2,2.65035e+06
sync_refiner_compact,die_area_um2,2.70886e+06
sync_refiner_compact,excepted_endpoints,1250
sync_refiner_compact,exceptions,24
sync_refiner_compact,hold_slack_ns,0.09729
sync_refiner_compact,max_delays_ns,48.695
sync_refiner_compact,period_ns,8.695
sync_refiner_compact,power_mw,40.4191
sync_refiner_compact,setup_slack_ns,1.53752
sync_refiner_compact,step_overhead_cycles,22
sync_refiner_compact,synth_cells,47153
sync_refiner_compact,timed_endpoints,57640
sync_refiner_compact,wire_length_um,3.30973e+06
sync_refiner_compact_fix,bench_passes,6
sync_refiner_compact_fix,bench_step_cycles,6934
sync_refiner_compact_fix,cell_area_um2,1.11167e+06
sync_refiner_compact_fix,core_area_um2,2.65035e+06
sync_refiner_compact_fix,die_area_um2,2.70886e+06
sync_refiner_compact_fix,excepted_endpoints,1250
sync_refiner_compact_fix,exceptions,24
sync_refiner_compact_fix,hold_slack_ns,0.084717
sync_refiner_compact_fix,max_delays_ns,48.695
sync_refiner_compact_fix,period_ns,8.695
sync_refiner_compact_fix,power_mw,40.7578
sync_refiner_compact_fix,setup_slack_ns,1.55984
sync_refiner_compact_fix,step_overhead_cycles,22
sync_refiner_compact_fix,synth_cells,47101
sync_refiner_compact_fix,timed_endpoints,57494
sync_refiner_compact_fix,wire_length_um,3.22505e+06
sync_refiner_eco,bench_passes,6
sync_refiner_eco,bench_step_cycles,6934
sync_refiner_eco,cell_area_um2,1.15678e+06
sync_refiner_eco,core_area_um2,3.32976e+06
sync_refiner_eco,die_area_um2,3.39529e+06
sync_refiner_eco,excepted_endpoints,1250
sync_refiner_eco,exceptions,24
sync_refiner_eco,hold_slack_ns,0.073201
sync_refiner_eco,max_delays_ns,48.695
sync_refiner_eco,period_ns,8.695
sync_refiner_eco,power_mw,51.1737
sync_refiner_eco,setup_slack_ns,1.3716
sync_refiner_eco,step_overhead_cycles,22
sync_refiner_eco,synth_cells,49027
sync_refiner_eco,timed_endpoints,57374
sync_refiner_eco,wire_length_um,3.56375e+06
sync_refiner_eco_130,bench_passes,6
sync_refiner_eco_130,bench_step_cycles,6934
sync_refiner_eco_130,cell_area_um2,1.15678e+06
sync_refiner_eco_130,core_area_um2,3.32976e+06
sync_refiner_eco_130,die_area_um2,3.39529e+06
sync_refiner_eco_130,excepted_endpoints,1250
sync_refiner_eco_130,exceptions,24
sync_refiner_eco_130,hold_slack_ns,0.073201
sync_refiner_eco_130,max_delays_ns,47.692
sync_refiner_eco_130,period_ns,7.692
sync_refiner_eco_130,power_mw,57.7599
sync_refiner_eco_130,setup_slack_ns,0.368602
sync_refiner_eco_130,step_overhead_cycles,22
sync_refiner_eco_130,synth_cells,49027
sync_refiner_eco_130,timed_endpoints,57374
sync_refiner_eco_130,wire_length_um,3.56375e+06
sync_refiner_fix,bench_passes,6
sync_refiner_fix,bench_step_cycles,6934
sync_refiner_fix,cell_area_um2,1.14768e+06
sync_refiner_fix,core_area_um2,3.32976e+06
sync_refiner_fix,die_area_um2,3.39529e+06
sync_refiner_fix,excepted_endpoints,1250
sync_refiner_fix,exceptions,24
sync_refiner_fix,hold_slack_ns,0.058559
sync_refiner_fix,max_delays_ns,48.695
sync_refiner_fix,period_ns,8.695
sync_refiner_fix,power_mw,42.6075
sync_refiner_fix,setup_slack_ns,1.55901
sync_refiner_fix,step_overhead_cycles,22
sync_refiner_fix,synth_cells,47101
sync_refiner_fix,timed_endpoints,57494
sync_refiner_fix,wire_length_um,3.54679e+06
sync_refiner_fix_130,bench_passes,6
sync_refiner_fix_130,bench_step_cycles,6934
sync_refiner_fix_130,cell_area_um2,1.14768e+06
sync_refiner_fix_130,core_area_um2,3.32976e+06
sync_refiner_fix_130,die_area_um2,3.39529e+06
sync_refiner_fix_130,excepted_endpoints,1250
sync_refiner_fix_130,exceptions,24
sync_refiner_fix_130,hold_slack_ns,0.058559
sync_refiner_fix_130,max_delays_ns,47.692
sync_refiner_fix_130,period_ns,7.692
sync_refiner_fix_130,power_mw,48.0796
sync_refiner_fix_130,setup_slack_ns,0.556009
sync_refiner_fix_130,step_overhead_cycles,22
sync_refiner_fix_130,synth_cells,47101
sync_refiner_fix_130,timed_endpoints,57494
sync_refiner_fix_130,wire_length_um,3.54679e+06
