name,figure,value
kerria_prc,bench_cycles,82415
kerria_prc,bench_iteration_cycles,2136
kerria_prc,bench_lanes,4
kerria_prc,bench_steady_end_ns,77335
kerria_prc,bench_steady_start_ns,17903
kerria_prc,bench_subband_cycles,17760
kerria_prc,cell_area_um2,17890.7
kerria_prc,core_area_um2,42174.4
kerria_prc,die_area_um2,44004
kerria_prc,excepted_endpoints,6610
kerria_prc,exceptions,6
kerria_prc,hold_slack_ns,0.000823
kerria_prc,iteration_cycles_margin,264
kerria_prc,max_delays_ns,4.47
kerria_prc,period_ns,0.941
kerria_prc,power_mw,71.7643
kerria_prc,setup_slack_ns,-0.062988
kerria_prc,synth_cells,117215
kerria_prc,timed_endpoints,63278
kerria_prc,wire_length_um,826893
