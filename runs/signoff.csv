name,figure,value
mqb,bench_folds_per_130,8.132
mqb,bench_quotients_per_130,8.133
mqb,cell_area_um2,7446.15
mqb,core_area_um2,82164.1
mqb,die_area_um2,84674.7
mqb,excepted_endpoints,1093
mqb,exceptions,29
mqb,hold_slack_ns,0.015499
mqb,max_delays_ns,7.5
mqb,period_ns,0.833333
mqb,power_mw,121.325
mqb,setup_slack_ns,0.029384
mqb,synth_cells,28477
mqb,timed_endpoints,63316
mqb,wire_length_um,1.61002e+06
mqb_eco,bench_folds_per_130,8.132
mqb_eco,bench_quotients_per_130,8.133
mqb_eco,cell_area_um2,7446.15
mqb_eco,core_area_um2,82164.1
mqb_eco,die_area_um2,84674.7
mqb_eco,excepted_endpoints,1093
mqb_eco,exceptions,29
mqb_eco,hold_slack_ns,0.015917
mqb_eco,max_delays_ns,7.5
mqb_eco,period_ns,0.833333
mqb_eco,power_mw,121.327
mqb_eco,setup_slack_ns,0.028949
mqb_eco,synth_cells,28550
mqb_eco,timed_endpoints,63324
mqb_eco,wire_length_um,1.61037e+06
mqb_engine,bench_interval_cycles,128
mqb_engine,bench_latency_cycles,134
mqb_engine,cell_area_um2,1170.64
mqb_engine,core_area_um2,1765.46
mqb_engine,die_area_um2,1981.95
mqb_engine,excepted_endpoints,0
mqb_engine,exceptions,1
mqb_engine,hold_slack_ns,0.010021
mqb_engine,period_ns,0.833333
mqb_engine,power_mw,3.72757
mqb_engine,setup_slack_ns,0.064675
mqb_engine,synth_cells,6053
mqb_engine,timed_endpoints,8402
mqb_engine,wire_length_um,32656.9
