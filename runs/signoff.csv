name,figure,value
txfb,bench_symbol_cycles,1065
txfb,bench_underflow_samples,0
txfb,cell_area_um2,664753
txfb,core_area_um2,1.83584e+06
txfb,die_area_um2,1.89685e+06
txfb,excepted_endpoints,1384
txfb,exceptions,16
txfb,hold_slack_ns,0.088268
txfb,max_delays_ns,7
txfb,period_ns,7.2727
txfb,power_mw,47.2509
txfb,setup_slack_ns,0.164456
txfb,synth_cells,26242
txfb,timed_endpoints,20889
txfb,wire_length_um,2.64865e+06
txfb_monitor,bench_symbol_cycles,1065
txfb_monitor,bench_underflow_samples,0
txfb_monitor,cell_area_um2,791265
txfb_monitor,core_area_um2,1.83584e+06
txfb_monitor,die_area_um2,1.89685e+06
txfb_monitor,excepted_endpoints,1852
txfb_monitor,exceptions,16
txfb_monitor,hold_slack_ns,0.10054
txfb_monitor,max_delays_ns,7
txfb_monitor,period_ns,7.2727
txfb_monitor,power_mw,56.3663
txfb_monitor,setup_slack_ns,0.092663
txfb_monitor,synth_cells,30877
txfb_monitor,timed_endpoints,24940
txfb_monitor,wire_length_um,2.95318e+06
txfb_monitor_eco1,bench_symbol_cycles,1065
txfb_monitor_eco1,bench_underflow_samples,0
txfb_monitor_eco1,cell_area_um2,792635
txfb_monitor_eco1,core_area_um2,1.83584e+06
txfb_monitor_eco1,die_area_um2,1.89685e+06
txfb_monitor_eco1,excepted_endpoints,1854
txfb_monitor_eco1,exceptions,16
txfb_monitor_eco1,hold_slack_ns,0.085948
txfb_monitor_eco1,max_delays_ns,7
txfb_monitor_eco1,period_ns,7.2727
txfb_monitor_eco1,power_mw,56.3774
txfb_monitor_eco1,setup_slack_ns,0.109383
txfb_monitor_eco1,synth_cells,31032
txfb_monitor_eco1,timed_endpoints,24992
txfb_monitor_eco1,wire_length_um,2.96277e+06
