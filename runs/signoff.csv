name,figure,value
touladi,bench_engine_cycles,134
touladi,cell_area_um2,1.37123e+06
touladi,core_area_um2,4.22845e+06
touladi,die_area_um2,7.7284e+06
touladi,excepted_endpoints,63298
touladi,exceptions,31
touladi,hold_slack_ns,0.117323
touladi,max_delays_ns,53.68
touladi,period_ns,8.68
touladi,power_mw,5.49941
touladi,setup_slack_ns,1.01971
touladi,synth_cells,62708
touladi,timed_endpoints,100969
touladi,wire_length_um,3.42013e+06
touladi_eco1,bench_engine_cycles,134
touladi_eco1,cell_area_um2,1.37152e+06
touladi_eco1,core_area_um2,4.22845e+06
touladi_eco1,die_area_um2,7.7284e+06
touladi_eco1,excepted_endpoints,61305
touladi_eco1,exceptions,31
touladi_eco1,hold_slack_ns,0.125034
touladi_eco1,max_delays_ns,53.68
touladi_eco1,period_ns,8.68
touladi_eco1,power_mw,5.43133
touladi_eco1,setup_slack_ns,0.055248
touladi_eco1,synth_cells,61175
touladi_eco1,timed_endpoints,97550
touladi_eco1,wire_length_um,3.51044e+06
touladi_eco2,bench_engine_cycles,134
touladi_eco2,cell_area_um2,1.38887e+06
touladi_eco2,core_area_um2,4.22845e+06
touladi_eco2,die_area_um2,7.7284e+06
touladi_eco2,excepted_endpoints,61315
touladi_eco2,exceptions,31
touladi_eco2,hold_slack_ns,0.125108
touladi_eco2,max_delays_ns,53.68
touladi_eco2,period_ns,8.68
touladi_eco2,power_mw,5.58894
touladi_eco2,setup_slack_ns,0.02339
touladi_eco2,synth_cells,61981
touladi_eco2,timed_endpoints,97641
touladi_eco2,wire_length_um,3.57672e+06
touladi_eco3,bench_engine_cycles,134
touladi_eco3,cell_area_um2,1.46951e+06
touladi_eco3,core_area_um2,4.22845e+06
touladi_eco3,die_area_um2,7.7284e+06
touladi_eco3,excepted_endpoints,63807
touladi_eco3,exceptions,31
touladi_eco3,hold_slack_ns,0.118094
touladi_eco3,max_delays_ns,53.68
touladi_eco3,period_ns,8.68
touladi_eco3,power_mw,5.61605
touladi_eco3,setup_slack_ns,0.354644
touladi_eco3,synth_cells,66281
touladi_eco3,timed_endpoints,101626
touladi_eco3,wire_length_um,3.85017e+06
touladi_eco4,bench_carrier_stop_carrier_fall_ms,9.76
touladi_eco4,bench_carrier_stop_carrier_lock_ms,9.76
touladi_eco4,bench_carrier_stop_locked_words,0
touladi_eco4,bench_carrier_stop_timing_fall_ms,9.76
touladi_eco4,bench_carrier_stop_timing_lock_ms,9.76
touladi_eco4,bench_engine_cycles,134
touladi_eco4,bench_fsk_noise_lock_percent,0
touladi_eco4,bench_fsk_noise_lock_words,0
touladi_eco4,bench_fsk_stop_lock_ms,10.51
touladi_eco4,bench_snap_cancel_changed,0
touladi_eco4,bench_snap_rearm_changed,0
touladi_eco4,bench_snap_x_output_ns,104
touladi_eco4,bench_snap_z_output_ns,768
touladi_eco4,cell_area_um2,1.5832e+06
touladi_eco4,core_area_um2,4.22845e+06
touladi_eco4,die_area_um2,7.7284e+06
touladi_eco4,excepted_endpoints,68763
touladi_eco4,exceptions,31
touladi_eco4,hold_slack_ns,0.116838
touladi_eco4,max_delays_ns,53.68
touladi_eco4,period_ns,8.68
touladi_eco4,power_mw,6.31642
touladi_eco4,setup_slack_ns,0.90684
touladi_eco4,synth_cells,75627
touladi_eco4,timed_endpoints,109577
touladi_eco4,wire_length_um,3.94057e+06
touladi_eco5,bench_carrier_stop_case1_carrier_fall_ms,9.76
touladi_eco5,bench_carrier_stop_case1_carrier_lock_ms,9.76
touladi_eco5,bench_carrier_stop_case1_locked_words,0
touladi_eco5,bench_carrier_stop_case1_timing_fall_ms,9.76
touladi_eco5,bench_carrier_stop_case1_timing_lock_ms,9.76
touladi_eco5,bench_carrier_stop_case2_carrier_fall_ms,10.46
touladi_eco5,bench_carrier_stop_case2_carrier_lock_ms,10.46
touladi_eco5,bench_carrier_stop_case2_locked_words,0
touladi_eco5,bench_carrier_stop_case2_timing_fall_ms,10.46
touladi_eco5,bench_carrier_stop_case2_timing_lock_ms,10.46
touladi_eco5,bench_carrier_stop_case3_carrier_fall_ms,16.51
touladi_eco5,bench_carrier_stop_case3_carrier_lock_ms,16.51
touladi_eco5,bench_carrier_stop_case3_locked_words,0
touladi_eco5,bench_carrier_stop_case3_timing_fall_ms,15.03
touladi_eco5,bench_carrier_stop_case3_timing_lock_ms,15.03
touladi_eco5,bench_carrier_stop_case4_carrier_fall_ms,-0.76
touladi_eco5,bench_carrier_stop_case4_carrier_lock_ms,-0.76
touladi_eco5,bench_carrier_stop_case4_locked_words,0
touladi_eco5,bench_carrier_stop_case4_timing_fall_ms,-0.76
touladi_eco5,bench_carrier_stop_case4_timing_lock_ms,-0.76
touladi_eco5,bench_carrier_stop_case5_carrier_fall_ms,10.5
touladi_eco5,bench_carrier_stop_case5_carrier_lock_ms,10.5
touladi_eco5,bench_carrier_stop_case5_locked_words,0
touladi_eco5,bench_carrier_stop_case5_timing_fall_ms,10.5
touladi_eco5,bench_carrier_stop_case5_timing_lock_ms,10.5
touladi_eco5,bench_carrier_stop_case6_carrier_fall_ms,10.3
touladi_eco5,bench_carrier_stop_case6_carrier_lock_ms,10.3
touladi_eco5,bench_carrier_stop_case6_locked_words,0
touladi_eco5,bench_carrier_stop_case6_timing_fall_ms,10.3
touladi_eco5,bench_carrier_stop_case6_timing_lock_ms,10.3
touladi_eco5,bench_engine_cycles,134
touladi_eco5,bench_fsk_noise_lock_percent,0
touladi_eco5,bench_fsk_noise_lock_words,0
touladi_eco5,bench_fsk_stop_lock_ms,10.51
touladi_eco5,bench_snap_cancel_changed,0
touladi_eco5,bench_snap_rearm_changed,0
touladi_eco5,bench_snap_x_output_ns,104
touladi_eco5,bench_snap_z_output_ns,768
touladi_eco5,cell_area_um2,1.59603e+06
touladi_eco5,core_area_um2,4.22845e+06
touladi_eco5,die_area_um2,7.7284e+06
touladi_eco5,excepted_endpoints,69756
touladi_eco5,exceptions,31
touladi_eco5,hold_slack_ns,0.114849
touladi_eco5,max_delays_ns,53.68
touladi_eco5,period_ns,8.68
touladi_eco5,power_mw,5.74767
touladi_eco5,setup_slack_ns,0.914376
touladi_eco5,synth_cells,75613
touladi_eco5,timed_endpoints,111072
touladi_eco5,wire_length_um,3.92929e+06
touladi_eco6,bench_carrier_stop_case1_carrier_fall_ms,9.25
touladi_eco6,bench_carrier_stop_case1_carrier_lock_ms,9.25
touladi_eco6,bench_carrier_stop_case1_locked_words,0
touladi_eco6,bench_carrier_stop_case1_timing_fall_ms,9.25
touladi_eco6,bench_carrier_stop_case1_timing_lock_ms,9.25
touladi_eco6,bench_carrier_stop_case2_carrier_fall_ms,10.34
touladi_eco6,bench_carrier_stop_case2_carrier_lock_ms,10.34
touladi_eco6,bench_carrier_stop_case2_locked_words,0
touladi_eco6,bench_carrier_stop_case2_timing_fall_ms,10.34
touladi_eco6,bench_carrier_stop_case2_timing_lock_ms,10.34
touladi_eco6,bench_carrier_stop_case3_carrier_fall_ms,13.04
touladi_eco6,bench_carrier_stop_case3_carrier_lock_ms,13.04
touladi_eco6,bench_carrier_stop_case3_locked_words,0
touladi_eco6,bench_carrier_stop_case3_timing_fall_ms,11.55
touladi_eco6,bench_carrier_stop_case3_timing_lock_ms,11.55
touladi_eco6,bench_carrier_stop_case4_carrier_fall_ms,-1.11
touladi_eco6,bench_carrier_stop_case4_carrier_lock_ms,-1.11
touladi_eco6,bench_carrier_stop_case4_locked_words,0
touladi_eco6,bench_carrier_stop_case4_timing_fall_ms,-1.11
touladi_eco6,bench_carrier_stop_case4_timing_lock_ms,-1.11
touladi_eco6,bench_carrier_stop_case5_carrier_fall_ms,9.64
touladi_eco6,bench_carrier_stop_case5_carrier_lock_ms,9.64
touladi_eco6,bench_carrier_stop_case5_locked_words,0
touladi_eco6,bench_carrier_stop_case5_timing_fall_ms,9.64
touladi_eco6,bench_carrier_stop_case5_timing_lock_ms,9.64
touladi_eco6,bench_carrier_stop_case6_carrier_fall_ms,9.8
touladi_eco6,bench_carrier_stop_case6_carrier_lock_ms,9.8
touladi_eco6,bench_carrier_stop_case6_locked_words,0
touladi_eco6,bench_carrier_stop_case6_timing_fall_ms,9.8
touladi_eco6,bench_carrier_stop_case6_timing_lock_ms,9.8
touladi_eco6,bench_carrier_stop_case7_carrier_fall_ms,6.7
touladi_eco6,bench_carrier_stop_case7_carrier_lock_ms,6.7
touladi_eco6,bench_carrier_stop_case7_locked_words,0
touladi_eco6,bench_carrier_stop_case7_timing_fall_ms,6.7
touladi_eco6,bench_carrier_stop_case7_timing_lock_ms,6.7
touladi_eco6,bench_carrier_stop_case8_carrier_fall_ms,12.01
touladi_eco6,bench_carrier_stop_case8_carrier_lock_ms,12.01
touladi_eco6,bench_carrier_stop_case8_locked_words,0
touladi_eco6,bench_carrier_stop_case8_timing_fall_ms,10.52
touladi_eco6,bench_carrier_stop_case8_timing_lock_ms,10.52
touladi_eco6,bench_carrier_stop_case9_carrier_fall_ms,10.51
touladi_eco6,bench_carrier_stop_case9_carrier_lock_ms,10.51
touladi_eco6,bench_carrier_stop_case9_locked_words,0
touladi_eco6,bench_carrier_stop_case9_timing_fall_ms,9.53
touladi_eco6,bench_carrier_stop_case9_timing_lock_ms,9.53
touladi_eco6,bench_engine_cycles,134
touladi_eco6,bench_fsk_noise_lock_percent,0
touladi_eco6,bench_fsk_noise_lock_words,0
touladi_eco6,bench_fsk_stop_lock_ms,10.51
touladi_eco6,bench_snap_cancel_changed,0
touladi_eco6,bench_snap_rearm_changed,0
touladi_eco6,bench_snap_x_output_ns,104
touladi_eco6,bench_snap_z_output_ns,768
touladi_eco6,cell_area_um2,1.61052e+06
touladi_eco6,core_area_um2,4.22845e+06
touladi_eco6,die_area_um2,7.7284e+06
touladi_eco6,excepted_endpoints,70416
touladi_eco6,exceptions,31
touladi_eco6,hold_slack_ns,0.119291
touladi_eco6,max_delays_ns,53.68
touladi_eco6,period_ns,8.68
touladi_eco6,power_mw,5.68356
touladi_eco6,setup_slack_ns,0.673018
touladi_eco6,synth_cells,76443
touladi_eco6,timed_endpoints,112138
touladi_eco6,wire_length_um,3.96463e+06
touladi_eco7,bench_carrier_stop_case1_carrier_fall_ms,9.25
touladi_eco7,bench_carrier_stop_case1_carrier_lock_ms,9.25
touladi_eco7,bench_carrier_stop_case1_locked_words,0
touladi_eco7,bench_carrier_stop_case1_timing_fall_ms,9.25
touladi_eco7,bench_carrier_stop_case1_timing_lock_ms,9.25
touladi_eco7,bench_carrier_stop_case2_carrier_fall_ms,10.34
touladi_eco7,bench_carrier_stop_case2_carrier_lock_ms,10.34
touladi_eco7,bench_carrier_stop_case2_locked_words,0
touladi_eco7,bench_carrier_stop_case2_timing_fall_ms,10.34
touladi_eco7,bench_carrier_stop_case2_timing_lock_ms,10.34
touladi_eco7,bench_carrier_stop_case3_carrier_fall_ms,13.04
touladi_eco7,bench_carrier_stop_case3_carrier_lock_ms,13.04
touladi_eco7,bench_carrier_stop_case3_locked_words,0
touladi_eco7,bench_carrier_stop_case3_timing_fall_ms,11.55
touladi_eco7,bench_carrier_stop_case3_timing_lock_ms,11.55
touladi_eco7,bench_carrier_stop_case4_carrier_fall_ms,-1.11
touladi_eco7,bench_carrier_stop_case4_carrier_lock_ms,-1.11
touladi_eco7,bench_carrier_stop_case4_locked_words,0
touladi_eco7,bench_carrier_stop_case4_timing_fall_ms,-1.11
touladi_eco7,bench_carrier_stop_case4_timing_lock_ms,-1.11
touladi_eco7,bench_carrier_stop_case5_carrier_fall_ms,9.64
touladi_eco7,bench_carrier_stop_case5_carrier_lock_ms,9.64
touladi_eco7,bench_carrier_stop_case5_locked_words,0
touladi_eco7,bench_carrier_stop_case5_timing_fall_ms,9.64
touladi_eco7,bench_carrier_stop_case5_timing_lock_ms,9.64
touladi_eco7,bench_carrier_stop_case6_carrier_fall_ms,9.8
touladi_eco7,bench_carrier_stop_case6_carrier_lock_ms,9.8
touladi_eco7,bench_carrier_stop_case6_locked_words,0
touladi_eco7,bench_carrier_stop_case6_timing_fall_ms,9.8
touladi_eco7,bench_carrier_stop_case6_timing_lock_ms,9.8
touladi_eco7,bench_carrier_stop_case7_carrier_fall_ms,6.7
touladi_eco7,bench_carrier_stop_case7_carrier_lock_ms,6.7
touladi_eco7,bench_carrier_stop_case7_locked_words,0
touladi_eco7,bench_carrier_stop_case7_timing_fall_ms,6.7
touladi_eco7,bench_carrier_stop_case7_timing_lock_ms,6.7
touladi_eco7,bench_carrier_stop_case8_carrier_fall_ms,12.01
touladi_eco7,bench_carrier_stop_case8_carrier_lock_ms,12.01
touladi_eco7,bench_carrier_stop_case8_locked_words,0
touladi_eco7,bench_carrier_stop_case8_timing_fall_ms,10.52
touladi_eco7,bench_carrier_stop_case8_timing_lock_ms,10.52
touladi_eco7,bench_carrier_stop_case9_carrier_fall_ms,10.51
touladi_eco7,bench_carrier_stop_case9_carrier_lock_ms,10.51
touladi_eco7,bench_carrier_stop_case9_locked_words,0
touladi_eco7,bench_carrier_stop_case9_timing_fall_ms,9.53
touladi_eco7,bench_carrier_stop_case9_timing_lock_ms,9.53
touladi_eco7,bench_engine_cycles,134
touladi_eco7,bench_fsk_noise_lock_percent,0
touladi_eco7,bench_fsk_noise_lock_words,0
touladi_eco7,bench_fsk_stop_lock_ms,10.51
touladi_eco7,bench_snap_cancel_changed,0
touladi_eco7,bench_snap_rearm_changed,0
touladi_eco7,bench_snap_x_output_ns,104
touladi_eco7,bench_snap_z_output_ns,768
touladi_eco7,cell_area_um2,1.63385e+06
touladi_eco7,core_area_um2,4.22845e+06
touladi_eco7,die_area_um2,7.7284e+06
touladi_eco7,excepted_endpoints,70418
touladi_eco7,exceptions,31
touladi_eco7,hold_slack_ns,0.107656
touladi_eco7,max_delays_ns,53.68
touladi_eco7,period_ns,8.68
touladi_eco7,power_mw,5.59607
touladi_eco7,setup_slack_ns,0.548883
touladi_eco7,synth_cells,79583
touladi_eco7,timed_endpoints,112148
touladi_eco7,wire_length_um,3.99026e+06
touladi_spares,bench_engine_cycles,134
touladi_spares,cell_area_um2,1.38887e+06
touladi_spares,core_area_um2,4.22845e+06
touladi_spares,die_area_um2,7.7284e+06
touladi_spares,excepted_endpoints,61305
touladi_spares,exceptions,31
touladi_spares,hold_slack_ns,0.125108
touladi_spares,max_delays_ns,53.68
touladi_spares,period_ns,8.68
touladi_spares,power_mw,5.58623
touladi_spares,setup_slack_ns,0.033115
touladi_spares,synth_cells,61175
touladi_spares,timed_endpoints,97631
touladi_spares,wire_length_um,3.52991e+06
