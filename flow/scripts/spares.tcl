# spare-cell clusters on a grid over the standard-cell area

# cluster contents, row by row: name, master, and each input's connection
# (lo and hi are the cluster's ties, clock, scan, reset and se are planned nets)
set spare_rows {
  {
    nand0 sg13g2_nand2_1 {A lo B lo}
    nor0 sg13g2_nor2_1 {A lo B lo}
    flop0 sg13g2_sdfrbpq_1 {D lo SCD lo SCE se CLK clock RESET_B reset}
    tielo0 sg13g2_tielo {}
    tielo1 sg13g2_tielo {}
    tiehi0 sg13g2_tiehi {}
  }
  {
    inv0 sg13g2_inv_1 {A lo}
    aoi sg13g2_a21oi_1 {A1 lo A2 lo B1 lo}
    mux sg13g2_mux2_1 {A0 lo A1 lo S lo}
    xor sg13g2_xor2_1 {A lo B lo}
    buf sg13g2_buf_4 {A lo}
    delay sg13g2_dlygate4sd3_1 {A lo}
    oai sg13g2_o21ai_1 {A1 lo A2 lo B1 lo}
    rstcopy sg13g2_buf_2 {A core_reset}
    inv1 sg13g2_inv_1 {A lo}
  }
  {
    tielo2 sg13g2_tielo {}
    tielo3 sg13g2_tielo {}
    secopy sg13g2_buf_2 {A scan}
    flop1 sg13g2_sdfrbpq_1 {D lo SCD lo SCE se CLK clock RESET_B reset}
    nand1 sg13g2_nand2_1 {A lo B lo}
    nor1 sg13g2_nor2_1 {A lo B lo}
  }
}
set spare_pitch_column 167.0
set spare_pitch_row 105.0
set spare_pitch_strip 95.0
set spare_pitch_channel 200.0
set spare_neighbourhood 50.0
# a cluster stands this near its grid point (x plus y), apart from a point
# pushed off an SRAM's halo
set spare_grid_slack 60.0
set spare_scan_enable scan_enable
set spare_core_reset core_rst_n

proc spare_spread {low high pitch} {
  set count [expr {max(1, int(ceil(($high - $low) / $pitch - 1e-9)))}]
  set step [expr {($high - $low) / $count}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {$low + $step * ($i + 0.5)}]
  }
  return $points
}

proc spare_macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "spares: no SRAM matches $pattern"
}

# the monitor's reserved place, as the floorplan derives it
proc spare_monitor_box {} {
  global macro_halo monitor_lane monitor_width monitor_height
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tail [spare_macro_box u_polyphase.u_tail0.*]
  set x1 [expr {[lindex $tail 2] + $macro_halo + $monitor_lane}]
  set y1 [expr {[$core yMin] / double($dbu)}]
  return [list $x1 $y1 [expr {$x1 + $monitor_width}] [expr {$y1 + $monitor_height}]]
}

# a point that falls on an SRAM or its halo (the tone map's corner) is left
# to its neighbours
proc spare_over_macro {x y} {
  global macro_halo
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] / double($dbu) - $macro_halo && $x <= [$box xMax] / double($dbu) + $macro_halo &&
        $y >= [$box yMin] / double($dbu) - $macro_halo && $y <= [$box yMax] / double($dbu) + $macro_halo} {
      return 1
    }
  }
  return 0
}

# Each column, the drain lane beside pair D, the strip east of the
# monitor's place, that place and each channel has a grid origin of its own,
# since their edges are not a whole number of pitches apart. The columns
# reach in to the tail strips, so that the cells beside pair D's ends are
# in reach.
proc spare_grid {} {
  global macro_halo spare_pitch_column spare_pitch_row spare_pitch_channel spare_pitch_strip
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]
  set tail [spare_macro_box u_polyphase.u_tail0.*]
  set west_edge [expr {[lindex $tail 0] - $macro_halo}]
  set east_edge [expr {[lindex $tail 2] + $macro_halo}]
  lassign [spare_monitor_box] monitor_left monitor_bottom monitor_right monitor_top
  set points {}

  # columns, the lane, the strip beside the monitor's place and that place
  foreach {region left bottom right top pitch_x pitch_y} [list \
    w $core_left $core_bottom $west_edge $core_top $spare_pitch_column $spare_pitch_row \
    e $east_edge $monitor_top $core_right $core_top $spare_pitch_column $spare_pitch_row \
    lane $east_edge $core_bottom $monitor_left $monitor_top $monitor_top $spare_pitch_strip \
    side $monitor_right $core_bottom $core_right $monitor_top $monitor_top $spare_pitch_strip \
    m $monitor_left $monitor_bottom $monitor_right $monitor_top $spare_pitch_column $spare_pitch_row] {
    set column 0
    foreach x [spare_spread $left $right $pitch_x] {
      set row 0
      foreach y [spare_spread $bottom $top $pitch_y] {
        if {![spare_over_macro $x $y]} {
          lappend points [list $region${column}_$row $x $y]
        }
        incr row
      }
      incr column
    }
  }

  # one row along each channel
  foreach {channel upper lower} {
    a u_transform.u_bank0.* u_transform.u_bank1.*
    b u_transform.u_bank2.* u_transform.u_bank3.*
    c u_polyphase.u_coef0.* u_polyphase.u_coef1.*
    d u_polyphase.u_tail0.* u_polyphase.u_tail1.*
  } {
    set high [spare_macro_box $upper]
    set low [spare_macro_box $lower]
    set y [expr {([lindex $low 3] + [lindex $high 1]) / 2.0}]
    set index 0
    foreach x [spare_spread [lindex $high 0] [lindex $high 2] $spare_pitch_channel] {
      lappend points [list $channel$index $x $y]
      incr index
    }
  }
  return $points
}

# the rows as lists of free spans, by the row's lower edge in dbu
proc spare_row_spans {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $spans
}

# spans of x over which the rows at the given edges all run, cut by a box
# (kept out, or kept in when inside is set)
proc spare_common_spans {spans edges box inside} {
  set common {{-1000000000 1000000000}}
  foreach edge $edges {
    if {![dict exists $spans $edge]} { return {} }
    set next {}
    foreach have $common {
      foreach span [dict get $spans $edge] {
        set low [expr {max([lindex $have 0], [lindex $span 0])}]
        set high [expr {min([lindex $have 1], [lindex $span 1])}]
        if {$low < $high} { lappend next [list $low $high] }
      }
    }
    set common $next
  }
  lassign $box x1 y1 x2 y2
  set top [expr {[lindex $edges end] + [lindex $edges 1] - [lindex $edges 0]}]
  set crosses [expr {[lindex $edges 0] < $y2 && $top > $y1}]
  set result {}
  foreach span $common {
    lassign $span low high
    if {$inside} {
      if {!$crosses || [lindex $edges 0] < $y1 || $top > $y2} continue
      set low [expr {max($low, $x1)}]
      set high [expr {min($high, $x2)}]
      if {$low < $high} { lappend result [list $low $high] }
    } elseif {$crosses} {
      if {$low < $x1} { lappend result [list $low [expr {min($high, $x1)}]] }
      if {$high > $x2} { lappend result [list [expr {max($low, $x2)}] $high] }
    } else {
      lappend result [list $low $high]
    }
  }
  return $result
}

# the lower-left corner of the free place nearest the point for a cluster
# of the given width over three rows
proc spare_site {x y width box inside} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans [spare_row_spans]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set origin [[$block getCoreArea] xMin]
  set box_dbu [list [expr {[lindex $box 0] * $dbu}] [expr {[lindex $box 1] * $dbu}] \
    [expr {[lindex $box 2] * $dbu}] [expr {[lindex $box 3] * $dbu}]]
  set target_x [expr {$x * $dbu}]
  set target_y [expr {$y * $dbu}]
  set width_dbu [expr {int(ceil($width * $dbu / $site_width)) * $site_width}]
  set best {}
  set best_cost 0
  foreach edge [lsort -integer [dict keys $spans]] {
    set centre_y [expr {$edge + 1.5 * $row_height}]
    if {abs($centre_y - $target_y) > 200 * $dbu} continue
    set edges [list $edge [expr {$edge + $row_height}] [expr {$edge + 2 * $row_height}]]
    foreach span [spare_common_spans $spans $edges $box_dbu $inside] {
      lassign $span low high
      if {$high - $low < $width_dbu} continue
      set left [expr {$target_x - $width_dbu / 2}]
      set left [expr {max($low, min($high - $width_dbu, $left))}]
      set left [expr {$origin + int(ceil(($left - $origin) / double($site_width))) * $site_width}]
      if {$left + $width_dbu > $high} {
        set left [expr {$left - $site_width}]
      }
      if {$left < $low} continue
      set cost [expr {abs($left + $width_dbu / 2 - $target_x) + abs($centre_y - $target_y)}]
      if {$best eq {} || $cost < $best_cost} {
        set best [list $left $edge]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error [format "spares: no free place near %.1f %.1f" $x $y]
  }
  return $best
}

proc spare_is_register {inst} {
  return [string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The unit domain of a clock net: the unit gate (u_gate_<unit>.u_gate) or the
# clock port above it, through the tree's buffers and the synthesis gates of
# single enables, which a spare must never hang on.
proc spare_unit_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    regsub {(_east)+$} [$inst getName] {} name
    if {[regexp {^u_gate_[a-z]+\.u_gate$} $name]} { return $name }
    if {[regexp {^sg13g2_(buf|dlygate|slgcp|lgcp)} $master]} {
      set input [$inst findITerm [expr {[string match *gcp* $master] ? "CLK" : "A"}]]
      set net [$input getNet]
      if {$net eq "NULL"} { return "" }
      continue
    }
    return ""
  }
  return ""
}

# the net right below a unit domain's gate, or the clock port's net
proc spare_domain_net {domain} {
  set block [ord::get_db_block]
  set port [$block findBTerm $domain]
  if {$port ne "NULL"} { return [$port getNet] }
  return [[[$block findInst $domain] findITerm GCLK] getNet]
}

# The unit domain of clk that holds most registers within reach of the
# point, and what those registers do with their reset pin: a tie, or a reset
# net. The dac_clk registers take no spare, since the cluster's reset copy
# and the chains serve clk.
proc spare_domain {x y} {
  global spare_neighbourhood
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$spare_neighbourhood * $dbu}]
  set counts [dict create]
  set nearest {}
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {![spare_is_register $inst] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $domain_of [$net getName]]} {
      dict set domain_of [$net getName] [spare_unit_domain $net]
    }
    set domain [dict get $domain_of [$net getName]]
    if {$domain ne "clk" && ![string match u_gate_* $domain]} continue
    lassign [spare_centre $inst] cx cy
    set distance [expr {abs($cx - $x * $dbu) + abs($cy - $y * $dbu)}]
    lappend nearest [list $distance $inst $domain]
    if {$distance <= $reach} {
      dict lappend counts $domain $inst
    }
  }
  if {![dict size $counts]} {
    foreach item [lrange [lsort -real -index 0 $nearest] 0 7] {
      dict lappend counts [lindex $item 2] [lindex $item 1]
    }
  }
  set domain ""
  set most 0
  foreach name [lsort [dict keys $counts]] {
    if {[llength [dict get $counts $name]] > $most} {
      set domain $name
      set most [llength [dict get $counts $name]]
    }
  }
  set tied 0
  set nets [dict create]
  foreach inst [dict get $counts $domain] {
    set reset [[$inst findITerm RESET_B] getNet]
    set driver [$reset getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
      incr tied
    } else {
      dict incr nets [$reset getName]
    }
  }
  set reset tie
  set most $tied
  foreach name [lsort [dict keys $nets]] {
    if {[dict get $nets $name] > $most} {
      set reset $name
      set most [dict get $nets $name]
    }
  }
  return [list [spare_domain_net $domain] $reset]
}

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "spares: cannot create net $name" }
  return $net
}

# A copy takes its input through a feed buffer of its own, which is no spare
# and which the repairs may size. A copy on the reset or scan-enable net
# itself would be a load that the resizer touches: it cannot buffer a net
# with a dont_touch load, and without dont_touch its sizing moves left the
# copies PLACED.
proc spare_feed {cluster use source x y} {
  set block [ord::get_db_block]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] feed_${cluster}_$use]
  set net [spare_net spare_${cluster}_${use}_feed]
  [$feed findITerm A] connect $source
  [$feed findITerm X] connect $net
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  return $net
}

proc spare_cluster {name x y box inside} {
  global spare_rows spare_scan_enable spare_core_reset
  set db [ord::get_db]
  set block [$db getChip]
  set block [$block getBlock]

  # place
  set width 0
  foreach row $spare_rows {
    set row_width 0
    foreach {kind master pins} $row {
      set row_width [expr {$row_width + [[$db findMaster $master] getWidth]}]
    }
    set width [expr {max($width, $row_width)}]
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [spare_site $x $y [expr {$width / double($dbu)}] $box $inside] left bottom
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spans [spare_row_spans]

  # ties and the planned nets
  set centre_x [expr {$left + $width / 2}]
  set centre_y [expr {$bottom + 3 * $row_height / 2}]
  lassign [spare_domain [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] clock reset
  set se_net [spare_net spare_${name}_se]
  set lo_nets {}
  set hi_nets {}
  set insts {}

  set row_bottom $bottom
  foreach row $spare_rows {
    set orient [lindex [lindex [dict get $spans $row_bottom] 0] 2]
    set position $left
    foreach {kind master pins} $row {
      if {$master eq "sg13g2_tiehi" && $reset ne "tie"} continue
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$kind]
      if {$inst eq "NULL"} { error "spares: cannot create spare_${name}_$kind" }
      $inst setOrient $orient
      $inst setLocation $position $row_bottom
      $inst setPlacementStatus FIRM
      set position [expr {$position + [[$db findMaster $master] getWidth]}]
      switch -glob $master {
        sg13g2_tielo {
          set net [spare_net spare_${name}_${kind}_net]
          [$inst findITerm L_LO] connect $net
          lappend lo_nets $net
        }
        sg13g2_tiehi {
          set net [spare_net spare_${name}_${kind}_net]
          [$inst findITerm L_HI] connect $net
          lappend hi_nets $net
        }
      }
      if {$kind eq "secopy"} {
        [$inst findITerm X] connect $se_net
      }
      lappend insts [list $inst $pins]
    }
    set row_bottom [expr {$row_bottom + $row_height}]
  }

  # inputs: each tie takes up to eight loads
  set lo_loads 0
  set hi_loads 0
  foreach item $insts {
    lassign $item inst pins
    foreach {pin use} $pins {
      if {$use eq "reset" && $reset eq "tie"} { set use hi }
      switch $use {
        lo {
          set net [lindex $lo_nets [expr {$lo_loads / 8}]]
          incr lo_loads
        }
        hi {
          set net [lindex $hi_nets [expr {$hi_loads / 8}]]
          incr hi_loads
        }
        se { set net $se_net }
        clock { set net $clock }
        reset { set net [$block findNet $reset] }
        scan { set net [spare_feed $name se [$block findNet $spare_scan_enable] $centre_x $centre_y] }
        core_reset { set net [spare_feed $name reset [$block findNet $spare_core_reset] $centre_x $centre_y] }
      }
      if {$net eq "" || $net eq "NULL"} {
        error "spares: no net for [$inst getName]/$pin ($use)"
      }
      [$inst findITerm $pin] connect $net
    }
  }

  foreach net [concat $lo_nets $hi_nets [list $se_net]] {
    if {[llength [$net getITerms]] < 2} { error "spares: [$net getName] has no load" }
  }
  puts [format "spares: cluster %s at %.2f %.2f on %s, reset %s" $name \
    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [$clock getName] $reset]
}

proc create_spare_clusters {with_monitor} {
  set box [spare_monitor_box]
  set count 0
  foreach point [spare_grid] {
    lassign $point name x y
    set inside [string match m* $name]
    if {$inside && !$with_monitor} continue
    spare_cluster $name $x $y $box $inside
    incr count
  }
  puts "spares: $count clusters"

  # The gates, copies, ties and their nets are kept from every repair once
  # their supplies are connected, since global_connect skips dont_touch
  # cells. A dont_touch flop would stop the tree builder, so the flops are
  # held by their FIRM status alone.
  global_connect
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![regexp {_flop[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
  }
}
