name,figure,value
kerria_prc,bench_cycles,109581
kerria_prc,bench_iteration_cycles,2881
kerria_prc,bench_lanes,3
kerria_prc,bench_steady_end_ns,102899
kerria_prc,bench_steady_start_ns,23562
kerria_prc,bench_subband_cycles,23777
kerria_prc,cell_area_um2,15371.4
kerria_prc,core_area_um2,38591.3
kerria_prc,die_area_um2,40342.3
kerria_prc,excepted_endpoints,6736
kerria_prc,exceptions,6
kerria_prc,hold_slack_ns,0.001527
kerria_prc,iteration_cycles_margin,185.667
kerria_prc,max_delays_ns,4.47
kerria_prc,period_ns,0.941
kerria_prc,power_mw,62.036
kerria_prc,setup_slack_ns,0.010792
kerria_prc,synth_cells,102902
kerria_prc,timed_endpoints,60934
kerria_prc,wire_length_um,775972
