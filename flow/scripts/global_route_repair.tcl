set both_corners 1
source flow/scripts/open.tcl
source $::env(DESIGN_DIR)/clock.tcl
read_db $build/5_0_grt.odb
set MODE flow
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
source flow/scripts/routing_layers.tcl

# nets that detour round the strips are long only once routed, so slew,
# capacitance and timing are repaired again on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental -allow_congestion
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
repair_timing -setup -skip_pin_swap
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
source flow/scripts/region_cells.tcl
adopt_region_cells
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
# A revision whose global route may end with overflow routes every net
# again once the repair has placed its buffers: on txfb_monitor the
# incremental route left the repair's overflow in place, and the antenna
# round's incremental route then stopped with GRT-0232 (run 25).
# Its nets then detour further than the incremental route had them, so
# timing is repaired once more on that route (-0.915 ns had become -2.040).
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build/reports/congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  # not incrementally: the incremental route after a full one stopped
  # with GRT-0229 (an edge's usage at 65535), as GRT-0228 had in run 24
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin
  adopt_region_cells
  detailed_placement
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build/reports/congestion_repair2.rpt -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# antenna diodes, routed at once so that the guides reach them
global_route -start_incremental -allow_congestion
repair_antennas -iterations 5 -ratio_margin 30
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_antennas.rpt
global_connect
check_placement -verbose
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
