name,figure,value
rcf_fit,bench_iteration_cycles,2255
rcf_fit,bench_load_cycles,3135
rcf_fit,bench_tile_cycles,12168
rcf_fit,cell_area_um2,11625.2
rcf_fit,core_area_um2,24867.6
rcf_fit,die_area_um2,25578.5
rcf_fit,excepted_endpoints,0
rcf_fit,exceptions,7
rcf_fit,hold_slack_ns,0.012248
rcf_fit,period_ns,0.7407
rcf_fit,power_mw,74.3549
rcf_fit,setup_slack_ns,0.017724
rcf_fit,synth_cells,72308
rcf_fit,timed_endpoints,58485
rcf_fit,wire_length_um,393552
rcf_fit_eco,bench_iteration_cycles,2255
rcf_fit_eco,bench_load_cycles,3135
rcf_fit_eco,bench_tile_cycles,12168
rcf_fit_eco,cell_area_um2,11709.2
rcf_fit_eco,core_area_um2,24867.6
rcf_fit_eco,die_area_um2,25578.5
rcf_fit_eco,excepted_endpoints,0
rcf_fit_eco,exceptions,7
rcf_fit_eco,hold_slack_ns,0.009513
rcf_fit_eco,period_ns,0.7407
rcf_fit_eco,power_mw,74.9554
rcf_fit_eco,setup_slack_ns,9.6e-05
rcf_fit_eco,synth_cells,72396
rcf_fit_eco,timed_endpoints,58485
rcf_fit_eco,wire_length_um,393200
rcf_fit_g15,bench_iteration_cycles,2255
rcf_fit_g15,bench_load_cycles,3135
rcf_fit_g15,bench_tile_cycles,12168
rcf_fit_g15,cell_area_um2,12106.2
rcf_fit_g15,core_area_um2,24867.6
rcf_fit_g15,die_area_um2,25578.5
rcf_fit_g15,excepted_endpoints,0
rcf_fit_g15,exceptions,7
rcf_fit_g15,hold_slack_ns,0.012254
rcf_fit_g15,period_ns,0.6666
rcf_fit_g15,power_mw,84.6169
rcf_fit_g15,setup_slack_ns,0.011965
rcf_fit_g15,synth_cells,73780
rcf_fit_g15,timed_endpoints,58485
rcf_fit_g15,wire_length_um,412108
rcf_top,bench_iteration_cycles,2255
rcf_top,bench_load_cycles,3135
rcf_top,bench_tile_cycles,12168
rcf_top,cell_area_um2,5452.05
rcf_top,core_area_um2,136516
rcf_top,die_area_um2,138150
rcf_top,excepted_endpoints,6936
rcf_top,exceptions,21
rcf_top,hold_slack_ns,0.012192
rcf_top,max_delays_ns,10.7407
rcf_top,period_ns,0.7407
rcf_top,power_mw,314.614
rcf_top,setup_slack_ns,0.019812
rcf_top,synth_cells,27852
rcf_top,timed_endpoints,46923
rcf_top,wire_length_um,441162
rcf_top_eco,bench_iteration_cycles,2255
rcf_top_eco,bench_load_cycles,3135
rcf_top_eco,bench_tile_cycles,12168
rcf_top_eco,cell_area_um2,5591.08
rcf_top_eco,core_area_um2,136516
rcf_top_eco,die_area_um2,138150
rcf_top_eco,excepted_endpoints,6994
rcf_top_eco,exceptions,23
rcf_top_eco,hold_slack_ns,0.010526
rcf_top_eco,max_delays_ns,12.7407
rcf_top_eco,period_ns,0.7407
rcf_top_eco,power_mw,317.257
rcf_top_eco,setup_slack_ns,0.013618
rcf_top_eco,synth_cells,28008
rcf_top_eco,timed_endpoints,46882
rcf_top_eco,wire_length_um,450839
rcf_top_g15,bench_iteration_cycles,2255
rcf_top_g15,bench_load_cycles,3135
rcf_top_g15,bench_tile_cycles,12168
rcf_top_g15,cell_area_um2,5824.49
rcf_top_g15,core_area_um2,136516
rcf_top_g15,die_area_um2,138150
rcf_top_g15,excepted_endpoints,6994
rcf_top_g15,exceptions,23
rcf_top_g15,hold_slack_ns,0.011876
rcf_top_g15,max_delays_ns,12.6666
rcf_top_g15,period_ns,0.6666
rcf_top_g15,power_mw,358.115
rcf_top_g15,setup_slack_ns,0.009842
rcf_top_g15,synth_cells,28164
rcf_top_g15,timed_endpoints,46882
rcf_top_g15,wire_length_um,457049
rcf_top_metal_eco,bench_iteration_cycles,2255
rcf_top_metal_eco,bench_load_cycles,3135
rcf_top_metal_eco,bench_tile_cycles,12168
rcf_top_metal_eco,cell_area_um2,5591.08
rcf_top_metal_eco,core_area_um2,136516
rcf_top_metal_eco,die_area_um2,138150
rcf_top_metal_eco,excepted_endpoints,6994
rcf_top_metal_eco,exceptions,23
rcf_top_metal_eco,hold_slack_ns,0.010526
rcf_top_metal_eco,max_delays_ns,12.7407
rcf_top_metal_eco,period_ns,0.7407
rcf_top_metal_eco,power_mw,317.257
rcf_top_metal_eco,setup_slack_ns,0.013618
rcf_top_metal_eco,synth_cells,28008
rcf_top_metal_eco,timed_endpoints,46882
rcf_top_metal_eco,wire_length_um,450839
