name,figure,value
sync_refiner,bench_passes,6
sync_refiner,bench_step_cycles,6934
sync_refiner,cell_area_um2,1.1861e+06
sync_refiner,core_area_um2,3.4283e+06
sync_refiner,die_area_um2,3.4948e+06
sync_refiner,excepted_endpoints,1250
sync_refiner,exceptions,24
sync_refiner,hold_slack_ns,0.073375
sync_refiner,max_delays_ns,48.695
sync_refiner,period_ns,8.695
sync_refiner,power_mw,53.3088
sync_refiner,setup_slack_ns,1.04073
sync_refiner,step_overhead_cycles,22
sync_refiner,synth_cells,52208
sync_refiner,timed_endpoints,58554
sync_refiner,wire_length_um,3.55949e+06
