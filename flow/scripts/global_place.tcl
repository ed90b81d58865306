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
# a revision may keep its cells thinner at the channels' mouths: partial
# blockages there during global placement only, gone before legalizing
set mouth_blockages {}
if {[info exists place_mouths]} {
  set mouth_density $place_mouth_density
  if {[info exists ::env(PLACE_MOUTH_DENSITY)]} { set mouth_density $::env(PLACE_MOUTH_DENSITY) }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {mouth_channel below above side} $place_mouths {
    set low [[$block findInst $below] getBBox]
    set high [[$block findInst $above] getBBox]
    if {$side eq "west"} {
      set x1 [expr {[$low xMin] - int($place_mouth_outside * $dbu)}]
      set x2 [expr {[$low xMin] + int($place_mouth_inside * $dbu)}]
    } else {
      set x1 [expr {[$low xMax] - int($place_mouth_inside * $dbu)}]
      set x2 [expr {[$low xMax] + int($place_mouth_outside * $dbu)}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$low yMax] $x2 [$high yMin]]
    if {$mouth_density eq "soft"} {
      $blockage setSoft
    } else {
      $blockage setMaxDensity $mouth_density
    }
    lappend mouth_blockages $blockage
    puts [format "global placement: channel %s's %s mouth at most %s%% from x %.1f to %.1f, y %.1f to %.1f" \
      $mouth_channel $side $mouth_density [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
      [expr {[$low yMax] / double($dbu)}] [expr {[$high yMin] / double($dbu)}]]
  }
}
# and may hold a whole channel under a fill of its own
if {[info exists place_channels]} {
  set channel_density $place_channel_density
  if {[info exists ::env(PLACE_CHANNEL_DENSITY)]} { set channel_density $::env(PLACE_CHANNEL_DENSITY) }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {channel_name below above} $place_channels {
    set low [[$block findInst $below] getBBox]
    set high [[$block findInst $above] getBBox]
    set blockage [odb::dbBlockage_create $block [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
    $blockage setMaxDensity $channel_density
    lappend mouth_blockages $blockage
    puts [format "global placement: channel %s at most %s%% from x %.1f to %.1f, y %.1f to %.1f" \
      $channel_name $channel_density [expr {[$low xMin] / double($dbu)}] [expr {[$low xMax] / double($dbu)}] \
      [expr {[$low yMax] / double($dbu)}] [expr {[$high yMin] / double($dbu)}]]
  }
}
global_placement {*}$place_args
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}
write_seed_positions $build/3_1_global.seed

# chains by location, now that the flops have places
source flow/scripts/scan_stitch.tcl
global_connect

# spare clusters, in the monitor's place only where the monitor is built
source flow/scripts/spares.tcl
create_spare_clusters [expr {"TXFB_NOTCH_MONITOR" in $rtl_defines}]
write_db $build/3_1_global.odb
