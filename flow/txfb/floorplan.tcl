set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# outline
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set core_width [snap_down [expr {$die_width - 2 * $core_margin_x}] 0 $site_width]
set core_height [snap_down [expr {$die_height - 2 * $core_margin_y}] 0 $row_height]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $site

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

write_db $build/2_1_floorplan.odb

# srams by name
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $pattern"
  }
  return [lindex $found 0]
}

# the SRAMs' signal pins are 0.26 um deep on one long edge; where no Metal3
# track crosses them (the tone map, 118.78 um tall, mirrored) the detailed router
# finds no access to half of them, so the macro moves up until a track runs
# through the pins' middle
proc pin_track_shift {inst y orientation} {
  global track_pitch_y dbu
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set low ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {double([$box yMin]) / $dbu}]
        set high [expr {double([$box yMax]) / $dbu}]
        break
      }
      break
    }
    break
  }
  if {$low eq ""} {
    error "floorplan: [$master getName] has no signal pin"
  }
  if {$orientation eq "MX"} {
    lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
  }
  set low [expr {$y + $low}]
  set high [expr {$y + $high}]
  set track [expr {ceil($low / $track_pitch_y - 1e-6) * $track_pitch_y}]
  if {$track <= $high + 1e-6} {
    return 0.0
  }
  return [expr {round(($track - ($low + $high) / 2.0) * $dbu) / double($dbu)}]
}

proc place_sram {inst x y orientation} {
  global core_left core_bottom site_width row_height
  set x [snap_down $x $core_left $site_width]
  set y [snap_down $y $core_bottom $row_height]
  set y [expr {$y + [pin_track_shift $inst $y $orientation]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set bank0 [find_sram u_transform.u_bank0.*]
set bank1 [find_sram u_transform.u_bank1.*]
set bank2 [find_sram u_transform.u_bank2.*]
set bank3 [find_sram u_transform.u_bank3.*]
set coef0 [find_sram u_polyphase.u_coef0.*]
set coef1 [find_sram u_polyphase.u_coef1.*]
set tail0 [find_sram u_polyphase.u_tail0.*]
set tail1 [find_sram u_polyphase.u_tail1.*]
set tonemap [find_sram u_stream.u_tonemap.*]

set strip_width [expr {double([[$bank0 getMaster] getWidth]) / $dbu}]
set strip_height [expr {double([[$bank0 getMaster] getHeight]) / $dbu}]
set tail_width [expr {double([[$tail0 getMaster] getWidth]) / $dbu}]
set tail_height [expr {double([[$tail0 getMaster] getHeight]) / $dbu}]
set tonemap_width [expr {double([[$tonemap getMaster] getWidth]) / $dbu}]

# pins lie on the lower long edge in R0, so the upper strip of a pair stays R0
# and the lower one is mirrored (MX) to face it across the channel; the pairs
# stand in the middle of the width, with open columns west and east of them
set pair_x [expr {$core_left + ($core_width - $strip_width) / 2.0}]
set tail_x [expr {$core_left + ($core_width - $tail_width) / 2.0}]

# pair A on the north edge, pair D on the south edge, channel D the rest
set a_upper [expr {$core_top - $strip_height}]
set a_lower [expr {$a_upper - $channel(A) - $strip_height}]
set b_upper [expr {$a_lower - $pair_gap - $strip_height}]
set b_lower [expr {$b_upper - $channel(B) - $strip_height}]
set c_upper [expr {$b_lower - $pair_gap - $strip_height}]
set c_lower [expr {$c_upper - $channel(C) - $strip_height}]
set d_lower $core_bottom
set d_upper [expr {$c_lower - $pair_gap - $tail_height}]
set channel(D) [expr {$d_upper - $d_lower - $tail_height}]
puts [format "floorplan: channels A to D %.1f, %.1f, %.1f and %.1f um" $channel(A) $channel(B) $channel(C) $channel(D)]

place_sram $bank0 $pair_x $a_upper R0
place_sram $bank1 $pair_x $a_lower MX
place_sram $bank2 $pair_x $b_upper R0
place_sram $bank3 $pair_x $b_lower MX
place_sram $coef0 $pair_x $c_upper R0
place_sram $coef1 $pair_x $c_lower MX
place_sram $tail0 $tail_x $d_upper R0
place_sram $tail1 $tail_x $d_lower MX

# tone map in the south-west corner, pins north towards the stream unit
place_sram $tonemap $core_left $core_bottom MX

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# cells of the given units, with the tie cells that serve them
proc unit_cells {units} {
  global tie_high tie_low
  set tie_pins [dict create {*}$tie_high {*}$tie_low]
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [$inst getName] .] 0]
    set master [[$inst getMaster] getName]
    if {$unit ni $units && [dict exists $tie_pins $master]} {
      set output [$inst findITerm [dict get $tie_pins $master]]
      set load [lsearch -inline -not [[$output getNet] getITerms] $output]
      if {$load ne ""} {
        set unit [lindex [split [[$load getInst] getName] .] 0]
      }
    }
    if {$unit in $units} {
      lappend members $inst
    }
  }
  return $members
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  return $area
}

# the monitor's place, beside pair D with a lane for the drain between
set halo_dbu [expr {int($macro_halo * $dbu)}]
set monitor_x1 [expr {[[$tail0 getBBox] xMax] + $halo_dbu + int($monitor_lane * $dbu)}]
set monitor_x2 [expr {$monitor_x1 + int($monitor_width * $dbu)}]
set monitor_y1 [expr {int($core_bottom * $dbu)}]
set monitor_y2 [expr {$monitor_y1 + int($monitor_height * $dbu)}]
if {[llength [unit_cells $monitor_units]]} {
  # The monitor synthesized to 82,400 um2 of cells with its scan flops,
  # against the plan's 2,500 cells, which would fill the reserved place to
  # 85%. Its region keeps the reserved place's lane, foot and height and
  # reaches east to the core's edge, so that it is filled to the channels'
  # density; the base revision's cells, the pins and the SRAMs do not move.
  set monitor_x2 [expr {int($core_right * $dbu)}]
  set region [odb::dbRegion_create $block monitor]
  odb::dbBox_create $region $monitor_x1 $monitor_y1 $monitor_x2 $monitor_y2
  set group [odb::dbGroup_create $region monitor]
  foreach inst [unit_cells $monitor_units] {
    $group addInst $inst
  }
  puts [format "floorplan: monitor region %.1f x %.1f um, %.0f um2 of cells" \
    [expr {($monitor_x2 - $monitor_x1) / double($dbu)}] [expr {($monitor_y2 - $monitor_y1) / double($dbu)}] \
    [expr {[cell_area [unit_cells $monitor_units]] / $dbu / $dbu}]]
} else {
  odb::dbBlockage_create $block $monitor_x1 $monitor_y1 $monitor_x2 $monitor_y2
  puts "floorplan: monitor place kept free"
}

write_db $build/2_2_macros.odb

# pins
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set middle [expr {$die_height / 2.0}]
set centre [expr {$die_width / 2.0}]
set west_low [expr {$middle - $west_pin_span / 2.0}]
set west_high [expr {$middle + $west_pin_span / 2.0}]
set north_low [expr {$centre - $north_pin_span / 2.0}]
set north_high [expr {$centre + $north_pin_span / 2.0}]
set channel_d_low [expr {double([[$tail1 getBBox] yMax]) / $dbu}]
set channel_d_high [expr {double([[$tail0 getBBox] yMin]) / $dbu}]
set south_low [expr {double([[$tonemap getBBox] xMax]) / $dbu}]
set south_high [expr {double([[$tail1 getBBox] xMin]) / $dbu}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:$north_low-$north_high
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$channel_d_low-$channel_d_high
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$south_low-$south_high
place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing

write_db $build/2_3_pins.odb
