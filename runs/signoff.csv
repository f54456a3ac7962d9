name,figure,value
touladi,bench_engine_cycles,134
touladi,cell_area_um2,1.3131e+06
touladi,core_area_um2,4.22845e+06
touladi,die_area_um2,7.7284e+06
touladi,hold_slack_ns,0.068497
touladi,period_ns,8.68
touladi,setup_slack_ns,0.696577
touladi,synth_cells,58547
