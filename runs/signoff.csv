name,figure,value
mqb,bench_folds_per_130,8.132
mqb,bench_quotients_per_130,8.133
mqb,cell_area_um2,7340.16
mqb,core_area_um2,82136.4
mqb,die_area_um2,84646.5
mqb,excepted_endpoints,1093
mqb,exceptions,29
mqb,hold_slack_ns,0.013526
mqb,max_delays_ns,7.5
mqb,period_ns,0.833333
mqb,power_mw,171.868
mqb,setup_slack_ns,0.023023
mqb,synth_cells,27915
mqb,timed_endpoints,63264
mqb,wire_length_um,1.59802e+06
mqb_engine,bench_interval_cycles,128
mqb_engine,bench_latency_cycles,134
mqb_engine,cell_area_um2,1200.75
mqb_engine,core_area_um2,1765.46
mqb_engine,die_area_um2,1981.95
mqb_engine,excepted_endpoints,0
mqb_engine,exceptions,1
mqb_engine,hold_slack_ns,0.010461
mqb_engine,period_ns,0.833333
mqb_engine,power_mw,3.89874
mqb_engine,setup_slack_ns,0.045435
mqb_engine,synth_cells,6053
mqb_engine,timed_endpoints,8402
mqb_engine,wire_length_um,32747.6
