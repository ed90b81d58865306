name,figure,value
txfb,bench_symbol_cycles,1065
txfb,bench_underflow_samples,0
txfb,cell_area_um2,663664
txfb,core_area_um2,1.83584e+06
txfb,die_area_um2,1.89685e+06
txfb,excepted_endpoints,1228
txfb,exceptions,16
txfb,hold_slack_ns,0.069633
txfb,max_delays_ns,7
txfb,period_ns,7.2727
txfb,power_mw,49.3928
txfb,setup_slack_ns,0.13029
txfb,synth_cells,26256
txfb,timed_endpoints,20806
txfb,wire_length_um,2.64168e+06
txfb_monitor,bench_symbol_cycles,1065
txfb_monitor,bench_underflow_samples,0
txfb_monitor,cell_area_um2,783748
txfb_monitor,core_area_um2,1.83584e+06
txfb_monitor,die_area_um2,1.89685e+06
txfb_monitor,excepted_endpoints,1686
txfb_monitor,exceptions,16
txfb_monitor,hold_slack_ns,0.100177
txfb_monitor,max_delays_ns,7
txfb_monitor,period_ns,7.2727
txfb_monitor,power_mw,57.0092
txfb_monitor,setup_slack_ns,0.045894
txfb_monitor,synth_cells,30898
txfb_monitor,timed_endpoints,24852
txfb_monitor,wire_length_um,2.99677e+06
