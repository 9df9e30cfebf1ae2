name,figure,value
medano,bench_frame945_cycles,59494
medano,bench_frame_cycles,33093
medano,cell_area_um2,2.66082e+06
medano,core_area_um2,1.17923e+07
medano,die_area_um2,1.19888e+07
medano,excepted_endpoints,3142
medano,exceptions,16
medano,hold_slack_ns,-0.01221
medano,max_delays_ns,10
medano,period_ns,10
medano,power_mw,156.177
medano,setup_slack_ns,-1.08209
medano,synth_cells,164714
medano,timed_endpoints,53049
medano,wire_length_um,1.46248e+07
