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

# repair_timing can string dozens of rebuffers along one path and stop
# on it: in trials of the new tree on run 33's placement, 42 and 47 of them
# ahead of u_transform.analysed[4] and [7] took txfb's global route to
# -1.558 and -1.296 ns, the second after the chain had passed the setup
# repair within its slack and the hold repair's changes had followed. Runs
# of twelve or more rebuffers on paths within 0.3 ns of failing go, through
# the resizer, since the next repair crashed in its unbuffering move after
# an odb removal, and the repair runs again without buffering. Only runs
# whose buffers stand within 60 um of each other go, since those delay and
# carry no wire: with every run counted, 144 rebuffers came out of
# txfb_monitor in the same trial, repeaters among them, and the stage read
# -16.632 ns, which neither a setup repair with buffering nor a design
# repair took back.
source flow/scripts/eco_targets.tcl
set grt_chain_length 12
set grt_chain_slack 0.3
set grt_chain_span 60.0
proc rebuffer_runs {label} {
  set chains [eco_buffer_chains $::grt_chain_slack $::grt_chain_length rebuffer* $::grt_chain_span]
  puts "buffer chains: [llength $chains] buffers in runs of $::grt_chain_length or more within $::grt_chain_span um on paths under $::grt_chain_slack ns$label"
  return $chains
}
# the nets that a removal merges can be over their slew and capacitance
# limits, so the design repair comes before the setup repair
proc remove_rebuffer_runs {chains} {
  remove_buffers {*}$chains
  estimate_parasitics -global_routing
  repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
  estimate_parasitics -global_routing
  repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal
}
proc repair_setup_without_chains {} {
  repair_timing -setup -skip_pin_swap
  set chains [rebuffer_runs ""]
  if {[llength $chains]} {
    remove_rebuffer_runs $chains
  }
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
repair_setup_without_chains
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
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $congestion_repair -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  # not incrementally: the incremental route after a full one stopped
  # with GRT-0229 (an edge's usage at 65535), as GRT-0228 had in run 24
  repair_setup_without_chains
  repair_timing -hold -hold_margin $hold_margin
  adopt_region_cells
  detailed_placement
  set congestion_repair2 $build/reports/congestion_repair2.rpt
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $congestion_repair2 -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# The last route and hold repair above come after the last check for
# rebuffer runs, and run 37's txfb_monitor kept runs of 26 and 24 of them on
# failing paths (-0.496 ns). The runs are read again on the last route and
# reported for the ECO's targeted round, which takes them apart on
# extracted wires. They stay here: removed, with a setup repair that places
# no buffer so that no new run forms, a run of 20 ahead of
# u_polyphase.w_data[67] in txfb left -2.068 ns where it had read -0.175
# (run 48).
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
