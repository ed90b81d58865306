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

# repair_timing can string dozens of rebuffers along one path: in trials
# of the new tree on run 33's placement, 42 and 47 of them ahead of
# u_transform.analysed[4] and [7] took txfb's global route to -1.558 and
# -1.296 ns. Runs of twelve or more rebuffers within 60 um of each other on
# paths within 0.3 ns of failing are reported after each setup repair.
# They are never removed inside the incremental route: on the re-spin's
# txfb_monitor the removal of 14 to 165 of them there read -10.6 to -40.1 ns
# on the merged nets, and the route then stopped with edge usage at 65534
# or 65535 (GRT-0228, GRT-0229). Runs left on the last route go to the
# ECO's targeted round, which takes them apart on extracted wires.
source flow/scripts/eco_targets.tcl
set grt_chain_length 12
set grt_chain_slack 0.3
set grt_chain_span 60.0
proc rebuffer_runs {label} {
  set chains [eco_buffer_chains $::grt_chain_slack $::grt_chain_length rebuffer* $::grt_chain_span]
  puts "buffer chains: [llength $chains] buffers in runs of $::grt_chain_length or more within $::grt_chain_span um on paths under $::grt_chain_slack ns$label"
  return $chains
}
proc repair_setup_reporting_chains {} {
  repair_timing -setup -skip_pin_swap -skip_buffer_removal
  rebuffer_runs ", left to the ECO"
}
# Between a repair and a full route no route is held, so the runs can go
# there as at the tree stage, on the placement estimate, and the full route
# then routes the merged nets. The route's repairs spread a run wider than
# the tree stage's (16 buffers within 114 um, half-perimeter, ahead of
# u_transform.u_butterfly1.diff_sum[17] in the re-spin's final drop); twelve
# repeaters would still stand farther apart than 200 um.
proc remove_runs_before_route {} {
  estimate_parasitics -placement
  set chains [eco_buffer_chains $::grt_chain_slack $::grt_chain_length rebuffer* 200.0]
  puts "buffer chains: [llength $chains] buffers in runs of $::grt_chain_length or more within 200 um on paths under $::grt_chain_slack ns, removed ahead of the full route"
  if {![llength $chains]} return
  remove_buffers {*}$chains
  estimate_parasitics -placement
  repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
  repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal
  adopt_region_cells
  detailed_placement
}

# nets that detour round the strips are long only once routed, so slew,
# capacitance and timing are repaired again on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# the global router keeps only a pointer to the report's name and reads it
# when a pass is set up, so each name is held in a variable and given at
# the start (see flow/scripts/eco.tcl)
set congestion_repair $build/reports/congestion_repair.rpt
global_route -start_incremental -allow_congestion -congestion_report_file $congestion_repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
repair_setup_reporting_chains
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin
source flow/scripts/region_cells.tcl
adopt_region_cells
detailed_placement
global_route -end_incremental -allow_congestion
# A revision whose global route may end with overflow routes every net
# again once the repair has placed its buffers: on txfb_monitor the
# incremental route left the repair's overflow in place, and the antenna
# round's incremental route then stopped with GRT-0232 (run 25).
# Its nets then detour further than the incremental route had them, so
# timing is repaired once more on that route (-0.915 ns had become -2.040).
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  remove_runs_before_route
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $congestion_repair -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  # not incrementally: the incremental route after a full one stopped
  # with GRT-0229 (an edge's usage at 65535), as GRT-0228 had in run 24
  repair_setup_reporting_chains
  repair_timing -hold -hold_margin $hold_margin
  adopt_region_cells
  detailed_placement
  remove_runs_before_route
  set congestion_repair2 $build/reports/congestion_repair2.rpt
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $congestion_repair2 -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# the runs once more on the last route, after the hold repair
estimate_parasitics -global_routing
rebuffer_runs " on the last route, left to the ECO"

# antenna diodes, routed at once so that the guides reach them
set congestion_antennas $build/reports/congestion_antennas.rpt
global_route -start_incremental -allow_congestion -congestion_report_file $congestion_antennas
repair_antennas -iterations 5 -ratio_margin 30
global_route -end_incremental -allow_congestion
global_connect
check_placement -verbose
write_db $build/5_1_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
