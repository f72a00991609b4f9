name,figure,value
rgn_path-func,bench_bist_cycles,5513
rgn_path-func,bench_bist_phase_1,2
rgn_path-func,bench_bist_phase_2,3
rgn_path-func,bench_bist_phase_3,4
rgn_path-func,bench_bist_phase_4,0
rgn_path-func,bench_bist_phase_5,1
rgn_path-func,bench_cycles,27281
rgn_path-func,bench_sample_cycles,20
rgn_path-func,cell_area_um2,412645
rgn_path-func,core_area_um2,1.41679e+06
rgn_path-func,die_area_um2,1.43543e+06
rgn_path-func,excepted_endpoints,0
rgn_path-func,exceptions,8
rgn_path-func,hold_slack_ns,0.05395
rgn_path-func,period_ns,6.51
rgn_path-func,power_mw,52.1499
rgn_path-func,setup_slack_ns,0.483501
rgn_path-func,synth_cells,20328
rgn_path-func,timed_endpoints,21537
rgn_path-func,wire_length_um,1.61774e+06
