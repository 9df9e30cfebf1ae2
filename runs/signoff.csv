name,figure,value
medano,bench_frame945_cycles,59494
medano,bench_frame_cycles,33093
medano,cell_area_um2,2.64992e+06
medano,core_area_um2,1.17923e+07
medano,die_area_um2,1.19888e+07
medano,excepted_endpoints,3156
medano,exceptions,16
medano,hold_slack_ns,-0.014315
medano,max_delays_ns,10
medano,period_ns,10
medano,power_mw,154.496
medano,setup_slack_ns,-1.3485
medano,synth_cells,164714
medano,timed_endpoints,53056
medano,wire_length_um,1.46234e+07
