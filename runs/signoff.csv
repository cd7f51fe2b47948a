name,figure,value
rcf_fit,bench_iteration_cycles,2255
rcf_fit,bench_load_cycles,3135
rcf_fit,bench_tile_cycles,12168
rcf_fit,cell_area_um2,11709.2
rcf_fit,core_area_um2,24867.6
rcf_fit,die_area_um2,25578.5
rcf_fit,excepted_endpoints,0
rcf_fit,exceptions,7
rcf_fit,hold_slack_ns,0.00955
rcf_fit,period_ns,0.7407
rcf_fit,power_mw,75.0147
rcf_fit,setup_slack_ns,0.000507
rcf_fit,synth_cells,72396
rcf_fit,timed_endpoints,58485
rcf_fit,wire_length_um,393146
rcf_top,bench_iteration_cycles,2255
rcf_top,bench_load_cycles,3135
rcf_top,bench_tile_cycles,12168
rcf_top,cell_area_um2,5757.16
rcf_top,core_area_um2,136516
rcf_top,die_area_um2,138150
rcf_top,excepted_endpoints,6994
rcf_top,exceptions,23
rcf_top,hold_slack_ns,0.010287
rcf_top,max_delays_ns,12.7407
rcf_top,period_ns,0.7407
rcf_top,power_mw,317.51
rcf_top,setup_slack_ns,0.023103
rcf_top,synth_cells,28008
rcf_top,timed_endpoints,46882
rcf_top,wire_length_um,452302
