source flow/scripts/open.tcl
read_db $build/3_2_place.odb
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $min_signal_layer-$top_signal_layer
estimate_parasitics -placement

check_setup -verbose

set report $build/reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# every path between the two clocks must end on a bound
report_checks -from [all_registers -clock clk] -to [all_registers -clock dac_clk] -group_path_count 3 -format end
report_checks -from [all_registers -clock dac_clk] -to [all_registers -clock clk] -group_path_count 3 -format end

save_image -width 1400 $build/3_place.png
