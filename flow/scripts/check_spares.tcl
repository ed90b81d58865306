source $::env(DESIGN_DIR)/setup.tcl
source flow/scripts/spares.tcl
read_db $::env(CHECK_ODB)
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(SPARE_REFERENCE)
set block [ord::get_db_block]
set reference_block [[$reference getChip] getBlock]
set violations 0

proc violation {text} {
  global violations
  puts "violation: $text"
  incr violations
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# the root of a net through buffers and delay cells: a port, or the first
# cell that is not a buffer (a clock gate, a register, a tie)
proc net_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [driver_term $net]
    if {$driver eq "NULL"} { return "open" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || ![regexp {^sg13g2_(buf|dlygate)} $master]} {
      regsub {(_east)+$} [$inst getName] {} name
      return "cell $name"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "open" }
    set net [$input getNet]
  }
  return "too deep"
}

# a repair may clone a driver: the copy has the same master and inputs
proc same_logic {root planned} {
  set block [ord::get_db_block]
  if {![regexp {^cell (.+)$} $root -> name] || ![regexp {^cell (.+)$} $planned -> planned_name]} {
    return 0
  }
  set inst [$block findInst $name]
  set original [$block findInst $planned_name]
  if {$inst eq "NULL" || $original eq "NULL" || [$inst getMaster] ne [$original getMaster]} {
    return 0
  }
  foreach term [$original getITerms] {
    if {![$term isInputSignal]} continue
    set copy [$inst findITerm [[$term getMTerm] getName]]
    if {[$term getNet] ne [$copy getNet]} { return 0 }
  }
  return 1
}

proc spare_insts {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set insts [$inst getName] $inst
    }
  }
  return $insts
}

proc input_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { lappend terms $term }
  }
  return $terms
}

set reference_spares [spare_insts $reference_block]
set spares [spare_insts $block]
if {![dict size $reference_spares]} {
  puts "spare check: no spare cell in $::env(SPARE_REFERENCE)"
  exit 1
}

# every cluster of the grid, near its point
# the monitor's place holds clusters where the monitor's region stands,
# whatever revision the caller names (the late change's ECO runs as the
# base)
set with_monitor [expr {[$block findRegion monitor] ne "NULL"}]
set clusters [dict create]
dict for {name inst} $spares {
  regexp {^spare_(.+)_[a-z]+[0-9]*$} $name -> cluster
  lassign [$inst getLocation] x y
  dict lappend clusters $cluster $x $y
}
set dbu [$block getDbUnitsPerMicron]
set grid_count 0
foreach point [spare_grid] {
  lassign $point cluster x y
  if {[string match m* $cluster] && !$with_monitor} continue
  incr grid_count
  if {![dict exists $clusters $cluster]} {
    violation "cluster $cluster of the grid is missing"
    continue
  }
  set positions [dict get $clusters $cluster]
  set low_x [tcl::mathfunc::min {*}[lmap {px py} $positions {set px}]]
  set low_y [tcl::mathfunc::min {*}[lmap {px py} $positions {set py}]]
  set distance [expr {abs($low_x / double($dbu) + 13.4 - $x) + abs($low_y / double($dbu) + 5.7 - $y)}]
  if {$distance > $spare_grid_slack} {
    violation [format "cluster %s lies %.1f um from its grid point" $cluster $distance]
  }
}
if {$grid_count != [dict size $clusters]} {
  violation "[dict size $clusters] clusters against $grid_count points of the grid"
}

# count by master
set counts [dict create]
dict for {name inst} $reference_spares { dict incr counts [[$inst getMaster] getName] }
set current_counts [dict create]
dict for {name inst} $spares { dict incr current_counts [[$inst getMaster] getName] }
foreach master [lsort [dict keys $counts]] {
  set have [expr {[dict exists $current_counts $master] ? [dict get $current_counts $master] : 0}]
  if {$have != [dict get $counts $master]} {
    violation "$have $master spares against [dict get $counts $master]"
  }
}
dict for {name inst} $spares {
  if {![dict exists $reference_spares $name]} { violation "$name is not a spare of the reference" }
}

dict for {name reference_inst} $reference_spares {
  if {![dict exists $spares $name]} {
    violation "$name is missing"
    continue
  }
  set inst [dict get $spares $name]
  set master [[$inst getMaster] getName]

  # place, size and status
  if {$master ne [[$reference_inst getMaster] getName]} {
    violation "$name is $master, not [[$reference_inst getMaster] getName]"
  }
  if {[$inst getLocation] ne [$reference_inst getLocation] || [$inst getOrient] ne [$reference_inst getOrient]} {
    violation "$name moved from [$reference_inst getLocation] [$reference_inst getOrient] to [$inst getLocation] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    violation "$name is [$inst getPlacementStatus], not FIRM"
  }
  if {![regexp {_flop[0-9]+$} $name] && ![$inst isDoNotTouch]} {
    violation "$name is not dont_touch"
  }

  # inputs on their planned nets
  foreach term [input_terms $inst] {
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    set reference_net [[$reference_inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      violation "$name/$pin is open"
      continue
    }
    set planned [net_root $reference_net]
    set root [net_root $net]
    if {$pin eq "CLK"} {
      set planned [spare_unit_domain $reference_net]
      set root [spare_unit_domain $net]
      if {$planned ne "clk" && ![string match u_gate_* $planned]} {
        violation "$name/$pin is planned on $planned, not under a unit gate or clk"
      }
      if {$root ne $planned} {
        violation "$name/$pin is on [$net getName] in $root, planned in $planned"
      }
      continue
    }
    if {[regexp {^cell spare_} $planned]} {
      set driver [driver_term $net]
      if {$driver eq "NULL" || [$net getName] ne [$reference_net getName] || "cell [[$driver getInst] getName]" ne $planned} {
        violation "$name/$pin is on [$net getName] ($root), not on its cluster's [$reference_net getName] ($planned)"
      }
    } elseif {$root ne $planned && ![same_logic $root $planned]} {
      violation "$name/$pin is on [$net getName] from $root, planned from $planned"
    }
  }

  # outputs: the ties and the scan-enable copy serve their own cluster only,
  # every other output is open
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set reference_net [[$reference_inst findITerm [[$term getMTerm] getName]] getNet]
    set planned {}
    if {$reference_net ne "NULL"} {
      foreach load [$reference_net getITerms] {
        if {![$load isOutputSignal]} { lappend planned "[[$load getInst] getName]/[[$load getMTerm] getName]" }
      }
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    if {[lsort $loads] ne [lsort $planned] || [llength [$net getBTerms]]} {
      violation "$name drives [llength $loads] loads on [$net getName] against [llength $planned] planned"
    }
  }
}

puts "spare check: $grid_count clusters, [dict size $reference_spares] spare cells of $::env(SPARE_REFERENCE) against $::env(CHECK_ODB), $violations violations"
if {$violations} { exit 1 }
