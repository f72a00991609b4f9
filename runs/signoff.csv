name,figure,value
rgn_path-func,bench_bist_cycles,5513
rgn_path-func,bench_bist_phase_1,2
rgn_path-func,bench_bist_phase_2,3
rgn_path-func,bench_bist_phase_3,4
rgn_path-func,bench_bist_phase_4,0
rgn_path-func,bench_bist_phase_5,1
rgn_path-func,bench_cycles,27281
rgn_path-func,bench_sample_cycles,20
rgn_path-func,cell_area_um2,418829
rgn_path-func,core_area_um2,1.41679e+06
rgn_path-func,die_area_um2,1.43543e+06
rgn_path-func,excepted_endpoints,0
rgn_path-func,exceptions,8
rgn_path-func,hold_slack_ns,0.06489
rgn_path-func,period_ns,6.51
rgn_path-func,power_mw,52.423
rgn_path-func,setup_slack_ns,0.410613
rgn_path-func,synth_cells,20365
rgn_path-func,timed_endpoints,21112
rgn_path-func,wire_length_um,1.60898e+06
rgn_path_1_1-func,bench_bist_cycles,5513
rgn_path_1_1-func,bench_bist_phase_1,2
rgn_path_1_1-func,bench_bist_phase_2,3
rgn_path_1_1-func,bench_bist_phase_3,4
rgn_path_1_1-func,bench_bist_phase_4,0
rgn_path_1_1-func,bench_bist_phase_5,1
rgn_path_1_1-func,bench_cycles,27281
rgn_path_1_1-func,bench_sample_cycles,20
rgn_path_1_1-func,cell_area_um2,425353
rgn_path_1_1-func,core_area_um2,1.41679e+06
rgn_path_1_1-func,die_area_um2,1.43543e+06
rgn_path_1_1-func,excepted_endpoints,0
rgn_path_1_1-func,exceptions,8
rgn_path_1_1-func,hold_slack_ns,0.064891
rgn_path_1_1-func,period_ns,6.51
rgn_path_1_1-func,power_mw,52.4258
rgn_path_1_1-func,setup_slack_ns,0.4106
rgn_path_1_1-func,synth_cells,20365
rgn_path_1_1-func,timed_endpoints,21112
rgn_path_1_1-func,wire_length_um,1.61237e+06
rgn_path_1_2-func,bench_bist_cycles,5513
rgn_path_1_2-func,bench_bist_phase_1,2
rgn_path_1_2-func,bench_bist_phase_2,3
rgn_path_1_2-func,bench_bist_phase_3,4
rgn_path_1_2-func,bench_bist_phase_4,0
rgn_path_1_2-func,bench_bist_phase_5,1
rgn_path_1_2-func,bench_cycles,27281
rgn_path_1_2-func,bench_sample_cycles,20
rgn_path_1_2-func,cell_area_um2,425353
rgn_path_1_2-func,core_area_um2,1.41679e+06
rgn_path_1_2-func,die_area_um2,1.43543e+06
rgn_path_1_2-func,excepted_endpoints,0
rgn_path_1_2-func,exceptions,8
rgn_path_1_2-func,hold_slack_ns,0.064891
rgn_path_1_2-func,period_ns,6.51
rgn_path_1_2-func,power_mw,52.4258
rgn_path_1_2-func,setup_slack_ns,0.4106
rgn_path_1_2-func,synth_cells,20365
rgn_path_1_2-func,timed_endpoints,21112
rgn_path_1_2-func,wire_length_um,1.61237e+06
rgn_path_1_3-func,bench_bist_cycles,5513
rgn_path_1_3-func,bench_bist_phase_1,2
rgn_path_1_3-func,bench_bist_phase_2,3
rgn_path_1_3-func,bench_bist_phase_3,4
rgn_path_1_3-func,bench_bist_phase_4,0
rgn_path_1_3-func,bench_bist_phase_5,1
rgn_path_1_3-func,bench_cycles,27281
rgn_path_1_3-func,bench_sample_cycles,20
rgn_path_1_3-func,cell_area_um2,432901
rgn_path_1_3-func,core_area_um2,1.41679e+06
rgn_path_1_3-func,die_area_um2,1.43543e+06
rgn_path_1_3-func,excepted_endpoints,0
rgn_path_1_3-func,exceptions,8
rgn_path_1_3-func,hold_slack_ns,0.064124
rgn_path_1_3-func,period_ns,6.51
rgn_path_1_3-func,power_mw,47.6006
rgn_path_1_3-func,setup_slack_ns,0.167252
rgn_path_1_3-func,synth_cells,21974
rgn_path_1_3-func,timed_endpoints,21127
rgn_path_1_3-func,wire_length_um,1.69248e+06
rgn_path_2_0-func,bench_bist_cycles,5513
rgn_path_2_0-func,bench_bist_phase_1,2
rgn_path_2_0-func,bench_bist_phase_2,3
rgn_path_2_0-func,bench_bist_phase_3,4
rgn_path_2_0-func,bench_bist_phase_4,0
rgn_path_2_0-func,bench_bist_phase_5,1
rgn_path_2_0-func,bench_cycles,27281
rgn_path_2_0-func,bench_sample_cycles,20
rgn_path_2_0-func,cell_area_um2,427202
rgn_path_2_0-func,core_area_um2,1.05265e+06
rgn_path_2_0-func,die_area_um2,1.27327e+06
rgn_path_2_0-func,excepted_endpoints,0
rgn_path_2_0-func,exceptions,8
rgn_path_2_0-func,hold_slack_ns,0.055348
rgn_path_2_0-func,period_ns,6.51
rgn_path_2_0-func,power_mw,46.84
rgn_path_2_0-func,setup_slack_ns,0.169794
rgn_path_2_0-func,synth_cells,21974
rgn_path_2_0-func,timed_endpoints,21127
rgn_path_2_0-func,wire_length_um,1.58852e+06
rgn_path_2_1-func,bench_bist_cycles,5513
rgn_path_2_1-func,bench_bist_phase_1,2
rgn_path_2_1-func,bench_bist_phase_2,3
rgn_path_2_1-func,bench_bist_phase_3,4
rgn_path_2_1-func,bench_bist_phase_4,0
rgn_path_2_1-func,bench_bist_phase_5,1
rgn_path_2_1-func,bench_cycles,27281
rgn_path_2_1-func,bench_sample_cycles,20
rgn_path_2_1-func,cell_area_um2,430180
rgn_path_2_1-func,core_area_um2,1.05265e+06
rgn_path_2_1-func,die_area_um2,1.27327e+06
rgn_path_2_1-func,excepted_endpoints,0
rgn_path_2_1-func,exceptions,8
rgn_path_2_1-func,hold_slack_ns,0.06038
rgn_path_2_1-func,period_ns,6.51
rgn_path_2_1-func,power_mw,47.1941
rgn_path_2_1-func,setup_slack_ns,0.169909
rgn_path_2_1-func,synth_cells,21936
rgn_path_2_1-func,timed_endpoints,21127
rgn_path_2_1-func,wire_length_um,1.59014e+06
rgn_path_2_2-func,bench_bist_cycles,5513
rgn_path_2_2-func,bench_bist_phase_1,2
rgn_path_2_2-func,bench_bist_phase_2,3
rgn_path_2_2-func,bench_bist_phase_3,4
rgn_path_2_2-func,bench_bist_phase_4,0
rgn_path_2_2-func,bench_bist_phase_5,1
rgn_path_2_2-func,bench_cycles,27281
rgn_path_2_2-func,bench_sample_cycles,20
rgn_path_2_2-func,cell_area_um2,451118
rgn_path_2_2-func,core_area_um2,1.05265e+06
rgn_path_2_2-func,die_area_um2,1.27327e+06
rgn_path_2_2-func,excepted_endpoints,0
rgn_path_2_2-func,exceptions,8
rgn_path_2_2-func,hold_slack_ns,0.057122
rgn_path_2_2-func,period_ns,6.51
rgn_path_2_2-func,power_mw,50.3593
rgn_path_2_2-func,setup_slack_ns,0.145052
rgn_path_2_2-func,synth_cells,22341
rgn_path_2_2-func,timed_endpoints,22015
rgn_path_2_2-func,wire_length_um,1.64615e+06
rgn_path_2_3-func,bench_bist_cycles,5513
rgn_path_2_3-func,bench_bist_phase_1,2
rgn_path_2_3-func,bench_bist_phase_2,3
rgn_path_2_3-func,bench_bist_phase_3,4
rgn_path_2_3-func,bench_bist_phase_4,0
rgn_path_2_3-func,bench_bist_phase_5,1
rgn_path_2_3-func,bench_cycles,27281
rgn_path_2_3-func,bench_sample_cycles,20
rgn_path_2_3-func,cell_area_um2,440442
rgn_path_2_3-func,core_area_um2,1.05265e+06
rgn_path_2_3-func,die_area_um2,1.27327e+06
rgn_path_2_3-func,excepted_endpoints,0
rgn_path_2_3-func,exceptions,8
rgn_path_2_3-func,hold_slack_ns,0.064946
rgn_path_2_3-func,period_ns,6.51
rgn_path_2_3-func,power_mw,47.3466
rgn_path_2_3-func,setup_slack_ns,0.161831
rgn_path_2_3-func,synth_cells,22493
rgn_path_2_3-func,timed_endpoints,22018
rgn_path_2_3-func,wire_length_um,1.64167e+06
rgn_path_2_4-func,bench_bist_cycles,5513
rgn_path_2_4-func,bench_bist_phase_1,2
rgn_path_2_4-func,bench_bist_phase_2,3
rgn_path_2_4-func,bench_bist_phase_3,4
rgn_path_2_4-func,bench_bist_phase_4,0
rgn_path_2_4-func,bench_bist_phase_5,1
rgn_path_2_4-func,bench_cycles,27281
rgn_path_2_4-func,bench_sample_cycles,20
rgn_path_2_4-func,cell_area_um2,440442
rgn_path_2_4-func,core_area_um2,1.05265e+06
rgn_path_2_4-func,die_area_um2,1.27327e+06
rgn_path_2_4-func,excepted_endpoints,0
rgn_path_2_4-func,exceptions,8
rgn_path_2_4-func,hold_slack_ns,0.064946
rgn_path_2_4-func,period_ns,6.51
rgn_path_2_4-func,power_mw,47.3466
rgn_path_2_4-func,setup_slack_ns,0.161831
rgn_path_2_4-func,synth_cells,22493
rgn_path_2_4-func,timed_endpoints,22018
rgn_path_2_4-func,wire_length_um,1.64167e+06
rgn_top-func,bench_bist_cycles,5513
rgn_top-func,bench_bist_phase_1,2
rgn_top-func,bench_bist_phase_2,3
rgn_top-func,bench_bist_phase_3,4
rgn_top-func,bench_bist_phase_4,0
rgn_top-func,bench_bist_phase_5,1
rgn_top-func,bench_cycles,27281
rgn_top-func,bench_sample_cycles,20
rgn_top-func,cell_area_um2,541089
rgn_top-func,core_area_um2,6.91971e+06
rgn_top-func,die_area_um2,6.96037e+06
rgn_top-func,die_aspect,1.39468
rgn_top-func,excepted_endpoints,4874
rgn_top-func,exceptions,16
rgn_top-func,hold_slack_ns,0.069331
rgn_top-func,max_delays_ns,31
rgn_top-func,period_ns,6.51
rgn_top-func,power_mw,245.64
rgn_top-func,setup_slack_ns,0.74535
rgn_top-func,synth_cells,16554
rgn_top-func,timed_endpoints,45813
rgn_top-func,wire_length_um,1.96898e+06
rgn_top_1_1-func,bench_bist_cycles,5513
rgn_top_1_1-func,bench_bist_phase_1,2
rgn_top_1_1-func,bench_bist_phase_2,3
rgn_top_1_1-func,bench_bist_phase_3,4
rgn_top_1_1-func,bench_bist_phase_4,0
rgn_top_1_1-func,bench_bist_phase_5,1
rgn_top_1_1-func,bench_cycles,27281
rgn_top_1_1-func,bench_sample_cycles,20
rgn_top_1_1-func,cell_area_um2,547544
rgn_top_1_1-func,core_area_um2,6.91971e+06
rgn_top_1_1-func,die_area_um2,6.96037e+06
rgn_top_1_1-func,die_aspect,1.39468
rgn_top_1_1-func,excepted_endpoints,4874
rgn_top_1_1-func,exceptions,16
rgn_top_1_1-func,hold_slack_ns,0.0693
rgn_top_1_1-func,max_delays_ns,31
rgn_top_1_1-func,period_ns,6.51
rgn_top_1_1-func,power_mw,245.656
rgn_top_1_1-func,setup_slack_ns,0.74535
rgn_top_1_1-func,synth_cells,16940
rgn_top_1_1-func,timed_endpoints,45822
rgn_top_1_1-func,wire_length_um,1.97354e+06
rgn_top_1_2-func,bench_bist_cycles,5513
rgn_top_1_2-func,bench_bist_phase_1,2
rgn_top_1_2-func,bench_bist_phase_2,3
rgn_top_1_2-func,bench_bist_phase_3,4
rgn_top_1_2-func,bench_bist_phase_4,0
rgn_top_1_2-func,bench_bist_phase_5,1
rgn_top_1_2-func,bench_cycles,27281
rgn_top_1_2-func,bench_sample_cycles,20
rgn_top_1_2-func,cell_area_um2,547544
rgn_top_1_2-func,core_area_um2,6.91971e+06
rgn_top_1_2-func,die_area_um2,6.96037e+06
rgn_top_1_2-func,die_aspect,1.39468
rgn_top_1_2-func,excepted_endpoints,4874
rgn_top_1_2-func,exceptions,16
rgn_top_1_2-func,hold_slack_ns,0.0693
rgn_top_1_2-func,max_delays_ns,31
rgn_top_1_2-func,period_ns,6.51
rgn_top_1_2-func,power_mw,245.656
rgn_top_1_2-func,setup_slack_ns,0.74535
rgn_top_1_2-func,synth_cells,16579
rgn_top_1_2-func,timed_endpoints,45822
rgn_top_1_2-func,wire_length_um,1.97378e+06
rgn_top_1_3-func,bench_bist_cycles,5513
rgn_top_1_3-func,bench_bist_phase_1,2
rgn_top_1_3-func,bench_bist_phase_2,3
rgn_top_1_3-func,bench_bist_phase_3,4
rgn_top_1_3-func,bench_bist_phase_4,0
rgn_top_1_3-func,bench_bist_phase_5,1
rgn_top_1_3-func,bench_cycles,27281
rgn_top_1_3-func,bench_sample_cycles,20
rgn_top_1_3-func,cell_area_um2,538459
rgn_top_1_3-func,core_area_um2,6.91971e+06
rgn_top_1_3-func,die_area_um2,6.96037e+06
rgn_top_1_3-func,die_aspect,1.39468
rgn_top_1_3-func,excepted_endpoints,5026
rgn_top_1_3-func,exceptions,16
rgn_top_1_3-func,hold_slack_ns,0.073154
rgn_top_1_3-func,max_delays_ns,31
rgn_top_1_3-func,period_ns,6.51
rgn_top_1_3-func,power_mw,223.941
rgn_top_1_3-func,setup_slack_ns,0.181958
rgn_top_1_3-func,synth_cells,16640
rgn_top_1_3-func,timed_endpoints,45858
rgn_top_1_3-func,wire_length_um,2.05773e+06
rgn_top_2_0-func,bench_bist_cycles,5513
rgn_top_2_0-func,bench_bist_phase_1,2
rgn_top_2_0-func,bench_bist_phase_2,3
rgn_top_2_0-func,bench_bist_phase_3,4
rgn_top_2_0-func,bench_bist_phase_4,0
rgn_top_2_0-func,bench_bist_phase_5,1
rgn_top_2_0-func,bench_cycles,27281
rgn_top_2_0-func,bench_sample_cycles,20
rgn_top_2_0-func,cell_area_um2,539321
rgn_top_2_0-func,core_area_um2,6.21727e+06
rgn_top_2_0-func,die_area_um2,6.25584e+06
rgn_top_2_0-func,die_aspect,1.40616
rgn_top_2_0-func,excepted_endpoints,5026
rgn_top_2_0-func,exceptions,16
rgn_top_2_0-func,hold_slack_ns,0.049595
rgn_top_2_0-func,max_delays_ns,31
rgn_top_2_0-func,period_ns,6.51
rgn_top_2_0-func,power_mw,220.089
rgn_top_2_0-func,setup_slack_ns,0.121104
rgn_top_2_0-func,synth_cells,16640
rgn_top_2_0-func,timed_endpoints,45858
rgn_top_2_0-func,wire_length_um,1.92504e+06
rgn_top_2_1-func,bench_bist_cycles,5513
rgn_top_2_1-func,bench_bist_phase_1,2
rgn_top_2_1-func,bench_bist_phase_2,3
rgn_top_2_1-func,bench_bist_phase_3,4
rgn_top_2_1-func,bench_bist_phase_4,0
rgn_top_2_1-func,bench_bist_phase_5,1
rgn_top_2_1-func,bench_cycles,27281
rgn_top_2_1-func,bench_sample_cycles,20
rgn_top_2_1-func,cell_area_um2,538643
rgn_top_2_1-func,core_area_um2,6.21727e+06
rgn_top_2_1-func,die_area_um2,6.25584e+06
rgn_top_2_1-func,die_aspect,1.40616
rgn_top_2_1-func,excepted_endpoints,5026
rgn_top_2_1-func,exceptions,16
rgn_top_2_1-func,hold_slack_ns,0.09294
rgn_top_2_1-func,max_delays_ns,31
rgn_top_2_1-func,period_ns,6.51
rgn_top_2_1-func,power_mw,221.716
rgn_top_2_1-func,setup_slack_ns,0.206699
rgn_top_2_1-func,synth_cells,16640
rgn_top_2_1-func,timed_endpoints,45858
rgn_top_2_1-func,wire_length_um,1.94458e+06
rgn_top_2_2-func,bench_bist_cycles,5513
rgn_top_2_2-func,bench_bist_phase_1,2
rgn_top_2_2-func,bench_bist_phase_2,3
rgn_top_2_2-func,bench_bist_phase_3,4
rgn_top_2_2-func,bench_bist_phase_4,0
rgn_top_2_2-func,bench_bist_phase_5,1
rgn_top_2_2-func,bench_cycles,27281
rgn_top_2_2-func,bench_sample_cycles,20
rgn_top_2_2-func,cell_area_um2,540421
rgn_top_2_2-func,core_area_um2,6.21727e+06
rgn_top_2_2-func,die_area_um2,6.25584e+06
rgn_top_2_2-func,die_aspect,1.40616
rgn_top_2_2-func,excepted_endpoints,5048
rgn_top_2_2-func,exceptions,16
rgn_top_2_2-func,hold_slack_ns,0.088251
rgn_top_2_2-func,max_delays_ns,31
rgn_top_2_2-func,period_ns,6.51
rgn_top_2_2-func,power_mw,234.652
rgn_top_2_2-func,setup_slack_ns,0.158671
rgn_top_2_2-func,synth_cells,16668
rgn_top_2_2-func,timed_endpoints,45930
rgn_top_2_2-func,wire_length_um,1.95221e+06
rgn_top_2_3-func,bench_bist_cycles,5513
rgn_top_2_3-func,bench_bist_phase_1,2
rgn_top_2_3-func,bench_bist_phase_2,3
rgn_top_2_3-func,bench_bist_phase_3,4
rgn_top_2_3-func,bench_bist_phase_4,0
rgn_top_2_3-func,bench_bist_phase_5,1
rgn_top_2_3-func,bench_cycles,27281
rgn_top_2_3-func,bench_sample_cycles,20
rgn_top_2_3-func,cell_area_um2,539926
rgn_top_2_3-func,core_area_um2,6.21727e+06
rgn_top_2_3-func,die_area_um2,6.25584e+06
rgn_top_2_3-func,die_aspect,1.40616
rgn_top_2_3-func,excepted_endpoints,5048
rgn_top_2_3-func,exceptions,16
rgn_top_2_3-func,hold_slack_ns,0.092713
rgn_top_2_3-func,max_delays_ns,31
rgn_top_2_3-func,period_ns,6.51
rgn_top_2_3-func,power_mw,222.428
rgn_top_2_3-func,setup_slack_ns,0.159681
rgn_top_2_3-func,synth_cells,16785
rgn_top_2_3-func,timed_endpoints,45930
rgn_top_2_3-func,wire_length_um,1.90144e+06
rgn_top_2_4-func,bench_bist_cycles,5513
rgn_top_2_4-func,bench_bist_phase_1,2
rgn_top_2_4-func,bench_bist_phase_2,3
rgn_top_2_4-func,bench_bist_phase_3,4
rgn_top_2_4-func,bench_bist_phase_4,0
rgn_top_2_4-func,bench_bist_phase_5,1
rgn_top_2_4-func,bench_cycles,27281
rgn_top_2_4-func,bench_sample_cycles,20
rgn_top_2_4-func,cell_area_um2,539960
rgn_top_2_4-func,core_area_um2,6.21727e+06
rgn_top_2_4-func,die_area_um2,6.25584e+06
rgn_top_2_4-func,die_aspect,1.40616
rgn_top_2_4-func,excepted_endpoints,5048
rgn_top_2_4-func,exceptions,16
rgn_top_2_4-func,hold_slack_ns,0.080093
rgn_top_2_4-func,max_delays_ns,31
rgn_top_2_4-func,period_ns,6.51
rgn_top_2_4-func,power_mw,222.183
rgn_top_2_4-func,setup_slack_ns,0.201653
rgn_top_2_4-func,synth_cells,16785
rgn_top_2_4-func,timed_endpoints,45930
rgn_top_2_4-func,wire_length_um,1.89354e+06
