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
set margin_x [snap_up $core_margin 0 $track_pitch_x]
set margin_y [snap_up $core_margin 0 $row_height]
set core_width [snap_down [expr {$die_width - 2 * $margin_x}] 0 $site_width]
set die_width_used [expr {$core_width + 2 * $margin_x}]
set core_height [snap_down [expr {$die_width_used * $aspect_ratio - 2 * $margin_y}] 0 $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width_used $die_height] \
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
# and the lower one is mirrored (MX) to face it across the channel
set pair_x [expr {$core_right - $east_corridor - $strip_width}]
set tail_x [expr {$core_right - $tail_width}]

# pair A on the north edge, pair D on the south edge
set a_upper [expr {$core_top - $strip_height}]
set a_lower [expr {$a_upper - $channel(A) - $strip_height}]
set d_lower $core_bottom
set d_upper [expr {$d_lower + $tail_height + $channel(D)}]

# pairs B and C share what is left evenly
set free [expr {$a_lower - ($d_upper + $tail_height) - 4 * $strip_height - $channel(B) - $channel(C)}]
set gap [expr {$free / 3.0}]
set b_upper [expr {$a_lower - $gap - $strip_height}]
set b_lower [expr {$b_upper - $channel(B) - $strip_height}]
set c_upper [expr {$b_lower - $gap - $strip_height}]
set c_lower [expr {$c_upper - $channel(C) - $strip_height}]

place_sram $bank0 $pair_x $a_upper R0
place_sram $bank1 $pair_x $a_lower MX
place_sram $bank2 $pair_x $b_upper R0
place_sram $bank3 $pair_x $b_lower MX
place_sram $coef0 $pair_x $c_upper R0
place_sram $coef1 $pair_x $c_lower MX
place_sram $tail0 $tail_x $d_upper R0
place_sram $tail1 $tail_x $d_lower MX

# tone map west of pair D, pins north
set tonemap_x [expr {$tail_x - $tonemap_gap - $tonemap_width}]
place_sram $tonemap $tonemap_x $core_bottom MX

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# units that touch no SRAM pin of the strips go west of pair D and up the spine
# as far as their area needs at the region density
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  if {[[$inst getMaster] isBlock]} continue
  if {$unit ni $spine_units} {
    # a tie cell follows the cell that it ties
    set tie_pins [dict create {*}$tie_high {*}$tie_low]
    if {![dict exists $tie_pins [[$inst getMaster] getName]]} continue
    set output [$inst findITerm [dict get $tie_pins [[$inst getMaster] getName]]]
    set load [lsearch -inline -not [[$output getNet] getITerms] $output]
    if {$load eq ""} continue
    set unit [lindex [split [[$load getInst] getName] .] 0]
    if {$unit ni $spine_units} continue
  }
  lappend members $inst
  set member_area [expr {$member_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}

proc row_area {boxes} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set width [expr {min([$row_box xMax], $x2) - max([$row_box xMin], $x1)}]
      set height [expr {min([$row_box yMax], $y2) - max([$row_box yMin], $y1)}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height}]
      }
    }
  }
  return $area
}

set left [expr {int($core_left * $dbu)}]
set bottom [expr {int($core_bottom * $dbu)}]
set spine_right [expr {[[$coef0 getBBox] xMin] - int($macro_halo * $dbu)}]
set west_d_right [expr {[[$tail0 getBBox] xMin] - int($macro_halo * $dbu)}]
set west_d_top [[$tail0 getBBox] yMax]
set step [expr {int($row_height * $dbu)}]
set spine_top $west_d_top
while {[row_area [list [list $left $bottom $west_d_right $west_d_top] [list $left $west_d_top $spine_right $spine_top]]] * $spine_density < $member_area
       && $spine_top < int($core_top * $dbu)} {
  incr spine_top $step
}
set spine [odb::dbRegion_create $block spine]
odb::dbBox_create $spine $left $bottom $west_d_right $west_d_top
odb::dbBox_create $spine $left $west_d_top $spine_right $spine_top
set spine_group [odb::dbGroup_create $spine spine]
foreach inst $members {
  $spine_group addInst $inst
}
puts [format "floorplan: %d cells of %s, %.0f um2, in the spine region up to y = %.1f um" \
  [llength $members] [join $spine_units {, }] [expr {$member_area / $dbu / $dbu}] [expr {double($spine_top) / $dbu}]]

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
set west_low [expr {$middle - $west_pin_span / 2.0}]
set west_high [expr {$middle + $west_pin_span / 2.0}]
set channel_d_low [expr {double([[$tail1 getBBox] yMax]) / $dbu}]
set channel_d_high [expr {double([[$tail0 getBBox] yMin]) / $dbu}]
set south_high [expr {double([[$tonemap getBBox] xMin]) / $dbu}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$channel_d_low-$channel_d_high
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$core_left-$south_high
place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing

write_db $build/2_3_pins.odb
