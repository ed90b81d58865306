set both_corners 1
source flow/scripts/open.tcl
source $::env(DESIGN_DIR)/clock.tcl
read_db $build/4_cts.odb
set MODE flow
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script

source flow/scripts/routing_layers.tcl

set congestion_iterations 50
if {[info exists ::env(GRT_ITERATIONS)]} {
  set congestion_iterations $::env(GRT_ITERATIONS)
}
# a probe may stop with overflow to read the congestion report, the stage may not
set allow {}
if {[info exists ::env(GRT_STOP)]} {
  set allow -allow_congestion
}
global_route -congestion_iterations $congestion_iterations {*}$allow \
  -congestion_report_file $build/reports/congestion.rpt -verbose
if {[info exists ::env(GRT_STOP)]} {
  exit
}

write_db $build/5_0_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format end -corner slow -digits 3
report_checks -path_delay min -group_path_count 3 -format end -corner fast -digits 3
