name,figure,value
txfb,bench_symbol_cycles,1065
txfb,bench_underflow_samples,0
txfb,cell_area_um2,658700
txfb,core_area_um2,1.83584e+06
txfb,die_area_um2,1.89685e+06
txfb,excepted_endpoints,1240
txfb,exceptions,16
txfb,hold_slack_ns,0.055957
txfb,max_delays_ns,7
txfb,period_ns,7.2727
txfb,power_mw,49.2312
txfb,setup_slack_ns,0.204516
txfb,synth_cells,26256
txfb,timed_endpoints,20812
txfb,wire_length_um,2.63028e+06
txfb_monitor,bench_symbol_cycles,1065
txfb_monitor,bench_underflow_samples,0
txfb_monitor,cell_area_um2,772962
txfb_monitor,core_area_um2,1.83584e+06
txfb_monitor,die_area_um2,1.89685e+06
txfb_monitor,excepted_endpoints,1672
txfb_monitor,exceptions,16
txfb_monitor,hold_slack_ns,0.10023
txfb_monitor,max_delays_ns,7
txfb_monitor,period_ns,7.2727
txfb_monitor,power_mw,57.1019
txfb_monitor,setup_slack_ns,0.113606
txfb_monitor,synth_cells,30898
txfb_monitor,timed_endpoints,24845
txfb_monitor,wire_length_um,2.92133e+06
txfb_monitor_eco1,bench_symbol_cycles,1065
txfb_monitor_eco1,bench_underflow_samples,0
txfb_monitor_eco1,cell_area_um2,774319
txfb_monitor_eco1,core_area_um2,1.83584e+06
txfb_monitor_eco1,die_area_um2,1.89685e+06
txfb_monitor_eco1,excepted_endpoints,1682
txfb_monitor_eco1,exceptions,16
txfb_monitor_eco1,hold_slack_ns,0.089815
txfb_monitor_eco1,max_delays_ns,7
txfb_monitor_eco1,period_ns,7.2727
txfb_monitor_eco1,power_mw,57.1104
txfb_monitor_eco1,setup_slack_ns,0.113606
txfb_monitor_eco1,synth_cells,31064
txfb_monitor_eco1,timed_endpoints,24901
txfb_monitor_eco1,wire_length_um,2.93272e+06
