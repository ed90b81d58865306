set violations 0
proc violation {message} {
  global violations
  puts "violation: $message"
  incr violations
}

# a miss of the project's own targets that stands in signoff/pending, under a
# key without a colon, is printed as open and does not fail the check
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([A-Za-z_]+)\s+(.+)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $file
}
proc target_miss {key message} {
  global pending
  if {[dict exists $pending $key]} {
    puts "open: $message \[pending: [dict get $pending $key]\]"
  } else {
    violation $message
  }
}

if {[catch {
  source $::env(DESIGN_DIR)/setup.tcl
  if {![file exists $::env(CHECK_ODB)]} {
    error "no database $::env(CHECK_ODB)"
  }
  read_db $::env(CHECK_ODB)
} message]} {
  puts "check_floorplan: cannot run: $message"
  exit 2
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# flow settings against the locked limits
set limits [read [open signoff/$design.limits.toml]]
regexp {\[routing\][^\[]*top_layer = "([^"]+)"} $limits -> limit_signal_layer
regexp {top_supply_layer = "([^"]+)"} $limits -> limit_supply_layer
if {$top_signal_layer ne $limit_signal_layer} {
  violation "top signal layer $top_signal_layer, limits say $limit_signal_layer"
}
if {$top_supply_layer ne $limit_supply_layer} {
  violation "top supply layer $top_supply_layer, limits say $limit_supply_layer"
}
set top_signal_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

# supply wiring ends on the top supply layer
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
        set supply_top [$layer getRoutingLevel]
      }
    }
  }
}
if {$supply_top != $top_supply_level} {
  violation "supply wiring reaches routing level $supply_top, not $top_supply_layer"
}

# srams
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}
if {[dict size $srams] != 9} {
  violation "[dict size $srams] SRAMs, expected 9"
}

proc sram {pattern} {
  global srams
  set found [dict filter $srams key $pattern]
  if {[dict size $found] != 1} {
    violation "[dict size $found] SRAMs match $pattern"
    return ""
  }
  return [lindex [dict values $found] 0]
}

# which edge carries the signal pins once placed
proc pin_edge {inst} {
  set box [$inst getBBox]
  set low 0
  set high 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      incr low
    } else {
      incr high
    }
  }
  if {$low && !$high} {
    return south
  }
  if {$high && !$low} {
    return north
  }
  return mixed
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tolerance [expr {4 * $row_height}]
set pairs {
  A u_transform.u_bank0.* u_transform.u_bank1.*
  B u_transform.u_bank2.* u_transform.u_bank3.*
  C u_polyphase.u_coef0.* u_polyphase.u_coef1.*
  D u_polyphase.u_tail0.* u_polyphase.u_tail1.*
}
set previous_bottom [$core yMax]
foreach {pair upper_name lower_name} $pairs {
  set upper [sram $upper_name]
  set lower [sram $lower_name]
  if {$upper eq "" || $lower eq ""} continue
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} {
    violation "pair $pair is [$upper getOrient] over [$lower getOrient], expected R0 over MX"
  }
  if {[pin_edge $upper] ne "south" || [pin_edge $lower] ne "north"} {
    violation "pair $pair pins face [pin_edge $upper] and [pin_edge $lower], not the channel"
  }
  if {[$upper_box xMin] != [$lower_box xMin]} {
    violation "pair $pair strips are not aligned"
  }
  set channel_height [expr {[$upper_box yMin] - [$lower_box yMax]}]
  if {[info exists channel($pair)] && abs($channel_height - $channel($pair) * $dbu) > $tolerance} {
    violation "channel $pair is [microns $channel_height] um, set to $channel($pair)"
  }
  if {[$upper_box yMax] > $previous_bottom} {
    violation "pair $pair is not below the pair before it"
  }
  set previous_bottom [$lower_box yMin]
  set west_column [expr {[$upper_box xMin] - [$core xMin]}]
  set east_column [expr {[$core xMax] - [$upper_box xMax]}]
  if {abs($west_column - $east_column) > $tolerance} {
    violation "pair $pair leaves [microns $west_column] um west and [microns $east_column] um east, not the middle of the width"
  }
  if {$pair eq "A" && [$core yMax] - [$upper_box yMax] > $tolerance} {
    violation "pair A is off the north edge"
  }
  if {$pair eq "A"} {
    set columns [list $west_column $east_column]
  }
  if {$pair eq "D"} {
    if {[$lower_box yMin] - [$core yMin] > $tolerance} {
      violation "pair D is off the south edge"
    }
    set tail_box $lower_box
    set channel_d [list [$lower_box yMax] [$upper_box yMin]]
  }
}

set tonemap [sram u_stream.u_tonemap.*]
if {$tonemap ne ""} {
  set box [$tonemap getBBox]
  if {[$tonemap getOrient] ne "MX" || [pin_edge $tonemap] ne "north"} {
    violation "tone map is [$tonemap getOrient] with pins [pin_edge $tonemap], expected MX facing north"
  }
  if {[$box yMin] - [$core yMin] > $tolerance || [$box xMin] - [$core xMin] > $tolerance} {
    violation "tone map is not in the south-west corner"
  }
  set tonemap_right [$box xMax]
}

dict for {name inst} $srams {
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    violation "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    violation "$name is [$inst getPlacementStatus], not fixed"
  }
}

# halos, cell areas and scan flops
set halo [expr {int($macro_halo * $dbu) - 1}]
set cell_area 0.0
set region_area [dict create]
set plain_flops 0
set scan_flops {}
set spare_flops {}
set in_halo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    if {![dict exists $region_area [$group getName]]} {
      dict set region_area [$group getName] 0.0
    }
    dict set region_area [$group getName] [expr {[dict get $region_area [$group getName]] + $area}]
  }
  if {[$inst isPlaced]} {
    dict for {name sram} $srams {
      set macro [$sram getBBox]
      if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
          [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
        lappend in_halo "[$inst getName] ($name)"
      }
    }
  }
  if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GATE] eq "NULL"} {
    if {[$inst findITerm SCE] eq "NULL"} {
      incr plain_flops
    } elseif {[regexp {^spare_.+_flop[0-9]+$} [$inst getName]]} {
      lappend spare_flops $inst
    } else {
      lappend scan_flops $inst
    }
  }
}
if {[llength $in_halo]} {
  violation "[llength $in_halo] cells lie in SRAM halos, first [join [lrange $in_halo 0 4] {, }]"
}
if {$plain_flops} {
  violation "$plain_flops flip-flops without scan"
}

# utilization of each channel and of the columns beside the strips
proc rows_in {x1 y1 x2 y2} {
  global block
  set area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set width [expr {min([$row_box xMax], $x2) - max([$row_box xMin], $x1)}]
    set height [expr {min([$row_box yMax], $y2) - max([$row_box yMin], $y1)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}
set areas {}
foreach {pair upper_name lower_name} $pairs {
  set upper_box [[sram $upper_name] getBBox]
  set lower_box [[sram $lower_name] getBBox]
  dict set areas "channel $pair" [list [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
}
set strip_box [[sram u_transform.u_bank0.*] getBBox]
dict set areas "west column" [list [$core xMin] [$core yMin] [$strip_box xMin] [$core yMax]]
dict set areas "east column" [list [$strip_box xMax] [$core yMin] [$core xMax] [$core yMax]]
dict for {name box} $areas {
  lassign $box x1 y1 x2 y2
  set used 0.0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  set free [rows_in $x1 $y1 $x2 $y2]
  puts [format "utilization of %s: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
    $name [expr {$free > 0 ? 100 * $used / $free : 0}] [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
}

# the monitor's place stays free of the base revision's cells
set monitor_cells 0
foreach inst [$block getInsts] {
  if {[string match u_notch_monitor.* [$inst getName]]} {
    incr monitor_cells
  }
}
set monitor_blockages [llength [$block getBlockages]]
if {!$monitor_cells} {
  if {$monitor_blockages != 1} {
    violation "$monitor_blockages placement blockages, expected the monitor's place alone"
  } else {
    set keep_out [[lindex [$block getBlockages] 0] getBBox]
    set intruders 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMax] > [$keep_out xMin] && [$box xMin] < [$keep_out xMax] &&
          [$box yMax] > [$keep_out yMin] && [$box yMin] < [$keep_out yMax]} {
        incr intruders
      }
    }
    if {$intruders} {
      violation "$intruders cells in the monitor's place"
    }
    puts [format "monitor place: %.1f x %.1f um, kept free" [microns [$keep_out getDX]] [microns [$keep_out getDY]]]
  }
}

# utilization
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
dict for {name sram} $srams {
  set macro [$sram getBBox]
  set macro_area [expr {$macro_area + double([$macro getDX]) * [$macro getDY] / $dbu / $dbu}]
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization: %.1f%% (%.0f um2 of cells in %.0f um2 of core less macros, target %.0f%%)" \
  [expr {100 * $utilization}] $cell_area [expr {$core_area - $macro_area}] [expr {100 * $target_utilization}]]

# the target holds for the final design, so a database without its clock
# tree is projected by the area that the tree and the repairs add
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {!$tree_built} {
  set utilization [expr {$utilization * $tree_growth}]
  puts [format "utilization projected after the tree and repairs: %.1f%%" [expr {100 * $utilization}]]
}
# an overfull core always fails, an underfull one may stand as an open item
if {$utilization > $target_utilization + $utilization_tolerance} {
  violation [format "utilization %.1f%% is above the target %.0f%% by more than %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
} elseif {$utilization < $target_utilization - $utilization_tolerance} {
  target_miss utilization [format "utilization %.1f%% is below the target %.0f%% by more than %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# free area of a region is its rows' area inside it
foreach region [$block getRegions] {
  set name [[lindex [$region getGroups] 0] getName]
  set free 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box [$region getBoundaries] {
      set width [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
      set height [expr {min([$row_box yMax], [$box yMax]) - max([$row_box yMin], [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set free [expr {$free + double($width) * $height / $dbu / $dbu}]
      }
    }
  }
  set used [expr {[dict exists $region_area $name] ? [dict get $region_area $name] : 0.0}]
  puts [format "utilization of region %s: %.1f%% (%.0f um2 of cells in %.0f um2 of rows)" \
    $name [expr {100 * $used / $free}] $used $free]
  if {$used / $free > $place_density} {
    violation [format "region %s is %.1f%% full, above the placement density %.0f%%" \
      $name [expr {100 * $used / $free}] [expr {100 * $place_density}]]
  }
}

# pins
proc check_side {patterns side low high} {
  global block die
  foreach pattern $patterns {
    set found 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      incr found
      set box [$bterm getBBox]
      switch $side {
        west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin]}
        east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin]}
        south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin]}
        north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin]}
      }
      if {!$on_edge || $along < $low || $along > $high} {
        violation "pin [$bterm getName] is not on the $side edge within [microns $low] to [microns $high] um"
      }
    }
    if {!$found} {
      violation "no pin matches $pattern"
    }
  }
}

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set span [expr {int($west_pin_span * $dbu / 2)}]
check_side $west_pins west [expr {$middle - $span}] [expr {$middle + $span}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set span [expr {int($north_pin_span * $dbu / 2)}]
check_side $north_pins north [expr {$centre - $span}] [expr {$centre + $span}]
check_side $east_pins east {*}$channel_d
check_side $south_pins south $tonemap_right [$tail_box xMin]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_supply_layer} {
          violation "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal_level} {
        violation "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
}

# the next flop's scan input or a lockup latch, through the buffers that
# repair put on the scan net (up to 12 in a row; a long hop between two
# chained flops took 5 in run 16)
proc next_scan_cell {net depth} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [$inst findITerm GATE_N] ne "NULL")} {
      return $inst
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {$depth == 0} {
    return "NULL"
  }
  foreach buffer $buffers {
    set found [next_scan_cell [[$buffer findITerm X] getNet] [expr {$depth - 1}]]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return "NULL"
}

# scan chains, once stitched
set lengths {}
set stitched 0
foreach flop $scan_flops {
  if {[[$flop findITerm SCE] getNet] eq "NULL"} {
    violation "[$flop getName] has its scan enable open"
  }
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
# spare flops stay out of the chains, their scan input on their own
# cluster's tie
foreach flop $spare_flops {
  regexp {^(spare_.+)_flop[0-9]+$} [$flop getName] -> cluster
  set net [[$flop findITerm SCD] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ${cluster}_tielo* [[$driver getInst] getName]]} {
    violation "[$flop getName] has its scan input off its cluster's tie"
  }
  if {[[$flop findITerm SCE] getNet] eq "NULL"} {
    violation "[$flop getName] has its scan enable open"
  }
}
if {[llength $spare_flops]} {
  puts "scan chains: [llength $spare_flops] spare flip-flops outside the chains"
}
if {$stitched} {
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm [format {scan_in[%d]} $chain]]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
      set inst [next_scan_cell $net 12]
      if {$inst eq "NULL"} break
      if {[$inst findITerm SCE] ne "NULL"} {
        incr length
      }
      set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
  }
  puts "scan chains: [join $lengths {, }] flip-flops of [llength $scan_flops]"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {[tcl::mathop::+ {*}$lengths] != [llength $scan_flops]} {
    violation "chains hold [tcl::mathop::+ {*}$lengths] of [llength $scan_flops] scan flip-flops"
  }
  if {$longest > 1.1 * $shortest} {
    violation "chains of $shortest to $longest flip-flops are not balanced within 10%"
  }
} else {
  puts "scan chains: not stitched yet, [llength $scan_flops] scan flip-flops"
}

# a revision built in the base's outline keeps its die, pins and macros
if {[info exists ::env(REFERENCE_ODB)] && $::env(REFERENCE_ODB) ne ""} {
  if {![file exists $::env(REFERENCE_ODB)]} {
    puts "check_floorplan: cannot run: no reference database $::env(REFERENCE_ODB)"
    exit 2
  }
  set layout {}
  foreach box [list $die $core] {
    lappend layout [list outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layout [list pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict for {name inst} $srams {
    lappend layout [list macro $name {*}[$inst getOrigin] [$inst getOrient]]
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(REFERENCE_ODB)
  set reference_block [[$reference_db getChip] getBlock]
  set reference {}
  foreach box [list [$reference_block getDieArea] [$reference_block getCoreArea]] {
    lappend reference [list outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$reference_block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend reference [list pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$reference_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend reference [list macro [$inst getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
  }
  set differences 0
  foreach item [lsort $layout] {
    if {[lsearch -exact $reference $item] < 0} {
      incr differences
      if {$differences <= 5} {
        violation "differs from the reference: $item"
      }
    }
  }
  foreach item [lsort $reference] {
    if {[lsearch -exact $layout $item] < 0} {
      incr differences
      if {$differences <= 10} {
        violation "missing against the reference: $item"
      }
    }
  }
  puts "reference: [llength $reference] outline, pin and macro items of $::env(REFERENCE_ODB), $differences differences"
}

puts "check_floorplan: [dict size $srams] SRAMs, [llength [$block getInsts]] instances, columns [microns [lindex $columns 0]] and [microns [lindex $columns 1]] um wide"
if {$violations} {
  puts "check_floorplan: FAIL, $violations violations"
  exit 1
}
puts "check_floorplan: PASS"
