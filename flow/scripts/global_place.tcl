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
if {$place_timing_driven} {
  global_placement -density $place_density -timing_driven -routability_driven
} else {
  global_placement -density $place_density -routability_driven
}

# chains by location, now that the flops have places
source flow/scripts/scan_stitch.tcl
global_connect
write_db $build/3_1_global.odb
