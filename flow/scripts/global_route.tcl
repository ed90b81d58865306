source flow/scripts/open.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script

set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_signal_layer-$top_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
