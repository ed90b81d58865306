source flow/scripts/open.tcl
read_db $build/2_4_pdn.odb
set MODE flow
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $min_signal_layer-$top_signal_layer
foreach {layer adjustment} $place_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set_placement_padding -global -left $place_padding -right $place_padding
set place_args [list -density $place_density -routability_driven]
if {$place_timing_driven} {
  lappend place_args -timing_driven
}
# a revision seeded from another's placement starts from those positions
source flow/scripts/seed_place.tcl
if {[info exists ::env(SEED_FILE)] && $::env(SEED_FILE) ne ""} {
  set seed_mode incremental
  if {[info exists ::env(SEED_MODE)]} { set seed_mode $::env(SEED_MODE) }
  seed_placement $::env(SEED_FILE) [expr {$seed_mode ne "incremental"}]
  if {$seed_mode eq "incremental"} {
    lappend place_args -incremental
  } else {
    lappend place_args -skip_initial_place
  }
}
global_placement {*}$place_args
write_seed_positions $build/3_1_global.seed

# chains by location, now that the flops have places
source flow/scripts/scan_stitch.tcl
global_connect
write_db $build/3_1_global.odb
