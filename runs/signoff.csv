name,figure,value
medano,bench_frame945_cycles,59494
medano,bench_frame_cycles,33093
medano,cell_area_um2,2.68271e+06
medano,core_area_um2,1.17923e+07
medano,die_area_um2,1.19888e+07
medano,excepted_endpoints,3148
medano,exceptions,16
medano,hold_slack_ns,0.015662
medano,max_delays_ns,10
medano,period_ns,10
medano,power_mw,155.465
medano,setup_slack_ns,0.282571
medano,synth_cells,164695
medano,timed_endpoints,52892
medano,wire_length_um,1.45456e+07
