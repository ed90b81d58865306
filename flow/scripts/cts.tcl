set both_corners 1
source flow/scripts/open.tcl
source $::env(DESIGN_DIR)/clock.tcl
read_db $build/3_2_place.odb
set MODE flow
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $min_signal_layer-$top_signal_layer

source flow/scripts/clock_fanout.tcl
set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# the fine gates move and split first, so that the unit gates follow them
place_clock_gates $gate_masters
clone_clock_gates $gate_masters u_gate_* 0 $middle $cts_clone_span
place_clock_gates $gate_masters
clone_clock_gates $gate_masters u_gate_*.u_gate 1 $middle $cts_clone_span
place_clock_gates $gate_masters
source flow/scripts/region_cells.tcl
adopt_region_cells
detailed_placement
build_clock_trunks clk $cts_root_buffer $middle $cts_tap_pitch u_gate_*

# tree with the kit's fanout limit at the leaves
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_levels $cts_cluster_levels -delay_buffer_derate $cts_delay_derate \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -dont_use_dummy_load
strip_clock_trunks clk
move_gate_delays u_gate_*
split_clock_fanout $cts_cluster_size [lindex $cts_buffers 0] $gate_masters
size_clock_leaves [lindex $cts_buffers 0] $gate_masters $cts_leaf_span
buffer_clock_gates $cts_root_buffer $gate_masters $cts_gate_span
source flow/scripts/clock_leaves.tcl
sram_clock_buffers [lindex $cts_buffers 0] $gate_masters
isolate_mixed_leaves [lindex $cts_buffers 0] $gate_masters
set_propagated_clock [all_clocks]

# port budgets follow the built tree, so the SDC is read again
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
size_slow_leaves $cts_leaf_slew $cts_root_buffer $gate_masters

source flow/scripts/clock_trim.tcl
trim_clock_padding clk $cts_trim_target 40
size_tree_buffers $cts_tree_masters $cts_tree_slew $cts_leaf_slew $cts_leaf_size_slew $cts_leaf_span \
  $cts_size_margin $gate_masters
pad_early_leaves clk $cts_pad_skew $cts_pad_step [lindex $cts_buffers 0] 4 $cts_pad_ceiling

# SRAM clock pins just ahead of the registers that capture their read data
align_sram_capture $cts_capture_window $cts_sram_lead $cts_sram_tolerance $cts_capture_step [lindex $cts_buffers 0] \
  $cts_cluster_size $gate_masters $cts_sram_channel_margin

# spare flops onto their neighbours' leaves where the tree left them apart
source flow/scripts/spares.tcl
source flow/scripts/spare_clocks.tcl
align_spare_clocks $cts_spare_tolerance $cts_spare_neighbourhood $cts_cluster_size \
  [lindex $cts_buffers 0] $cts_spare_buffer_delay 4

check_clock_trunks clk u_gate_* $cts_cluster_size $gate_masters

adopt_region_cells
detailed_placement

# hold at both corners, then setup that hold repair may have cost, then hold
# again, since the setup repair's faster cells had taken SRAM inputs 0.2 ns
# back under their hold
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
adopt_region_cells
detailed_placement

# capture windows on the repaired placement
set window_args [list $cts_capture_window $cts_sram_lead $cts_sram_tolerance $cts_capture_step \
  [lindex $cts_buffers 0] $gate_masters]
if {[sram_capture_window {*}$window_args 1]} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  adopt_region_cells
  detailed_placement
  sram_capture_window {*}$window_args 0
}

# The setup repairs above can string dozens of rebuffers along one path (a
# run of 30 sg13g2_buf_1 within 64 um, half-perimeter, ahead of
# u_transform.u_butterfly1.diff_sum[7] in the re-spin's final drop,
# -0.897 ns). Runs of twelve or more within 100 um, on paths within 0.3 ns
# of failing, are removed here, while no global route is held: removed
# inside the global-route stage's incremental route they stopped it with
# GRT-0228 and GRT-0229. Twelve repeaters would stand farther apart.
source flow/scripts/eco_targets.tcl
estimate_parasitics -placement
set chains [eco_buffer_chains 0.3 12 rebuffer* 100.0]
puts "buffer chains: [llength $chains] buffers in runs of 12 or more within 100 um on paths under 0.3 ns"
if {[llength $chains]} {
  remove_buffers {*}$chains
  estimate_parasitics -placement
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  adopt_region_cells
  detailed_placement
  puts "buffer chains: [llength [eco_buffer_chains 0.3 12 rebuffer* 100.0]] buffers in runs left"
}
global_connect
check_placement -verbose
write_db $build/4_cts.odb

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min -group_path_count 3 -format end -corner slow -digits 3
report_checks -path_delay min -group_path_count 3 -format end -corner fast -digits 3
