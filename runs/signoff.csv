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
medano_b,bench_frame945_cycles,59494
medano_b,bench_frame_cycles,33093
medano_b,cell_area_um2,2.68435e+06
medano_b,core_area_um2,1.17923e+07
medano_b,die_area_um2,1.19888e+07
medano_b,excepted_endpoints,3148
medano_b,exceptions,16
medano_b,hold_slack_ns,0.015662
medano_b,max_delays_ns,10
medano_b,period_ns,10
medano_b,power_mw,155.528
medano_b,setup_slack_ns,0.272803
medano_b,synth_cells,164770
medano_b,timed_endpoints,52912
medano_b,wire_length_um,1.45902e+07
