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
# The spine region steers the global placer only. The placer confines the
# group to the region's bounding box, which takes in the open rows north of
# pair D, and the legalizer then pulled the cells that it had put there back
# into the region, against its inner edge, at up to 100% local density, where
# detailed routing stalled (run 11). So the region is released once the cells
# are spread, and legalization keeps them where the placer put them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source flow/scripts/scan_stitch.tcl
global_connect
write_db $build/3_1_global.odb
