name,figure,value
touladi,bench_engine_cycles,134
touladi,cell_area_um2,1.3466e+06
touladi,core_area_um2,4.22845e+06
touladi,die_area_um2,7.7284e+06
touladi,excepted_endpoints,63315
touladi,exceptions,31
touladi,hold_slack_ns,0.113493
touladi,max_delays_ns,53.68
touladi,period_ns,8.68
touladi,power_mw,5.5186
touladi,setup_slack_ns,0.67644
touladi,synth_cells,59580
touladi,timed_endpoints,100957
touladi,wire_length_um,3.35408e+06
