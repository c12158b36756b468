name,figure,value
penola_fcx,bench_cycles,34848
penola_fcx,bench_line_to_local_words_per_cycle,0.889
penola_fcx,bench_local_to_line_words_per_cycle,0.891
penola_fcx,bench_steady_end_ns,32477
penola_fcx,bench_steady_start_ns,21032
penola_fcx,cell_area_um2,6860.72
penola_fcx,core_area_um2,65872.7
penola_fcx,die_area_um2,67804.7
penola_fcx,excepted_endpoints,33039
penola_fcx,exceptions,10
penola_fcx,hold_slack_ns,0.012164
penola_fcx,max_delays_ns,11
penola_fcx,period_ns,1
penola_fcx,power_mw,67.9036
penola_fcx,setup_slack_ns,0.005966
penola_fcx,synth_cells,38544
penola_fcx,timed_endpoints,41081
penola_fcx,wire_length_um,411079
