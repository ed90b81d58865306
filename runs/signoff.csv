name,figure,value
txfb,bench_symbol_cycles,1065
txfb,bench_underflow_samples,0
txfb,cell_area_um2,661169
txfb,core_area_um2,1.98752e+06
txfb,die_area_um2,2.11191e+06
txfb,excepted_endpoints,1254
txfb,exceptions,16
txfb,hold_slack_ns,-0.060214
txfb,max_delays_ns,7
txfb,period_ns,7.2727
txfb,power_mw,55.5236
txfb,setup_slack_ns,-3.65199
txfb,synth_cells,26256
txfb,timed_endpoints,20804
txfb,wire_length_um,3.18937e+06
