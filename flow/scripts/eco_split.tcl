# The resizer times new nets by wire-load models inside the ECO, so it does
# not see the extracted load of a routed net: a mux4_1 whose 630 um net had
# been routed round a channel mouth drove 0.37 pF after two ECO rounds
# (run 16). Each driver over its extracted capacitance or slew limit, and
# each clock leaf whose register pins are over the given clock slew, gets a
# buffer between the driver and its loads, at the loads' centre for a clock
# leaf and beside the driver otherwise. Halfway to the loads, as it stood
# until run 29, put txfb's eco_split_0_1 inside bank 2's SRAM; the
# legalizer moved it 76 um to the loads' side, and its o21ai_1 driver was
# left on about 350 um of wire across two strips at 3.156 ns of slew.
proc eco_violating_drivers {} {
  set drivers {}
  foreach check {-max_capacitance -max_slew} {
    # the report goes to a global, since the command evaluates at the top level
    with_output_to_variable ::eco_check_text "report_check_types $check -violators -digits 3"
    foreach line [split $::eco_check_text "\n"] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $driver
      }
    }
  }
  return [dict values $drivers]
}

# a name that no instance and no net of the block has yet: a later round
# would otherwise find the names of an earlier one taken, and
# dbNet_create gives NULL for a name in use
proc eco_free_name {name} {
  set block [ord::get_db_block]
  set base $name
  set suffix 0
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    incr suffix
    set name ${base}_$suffix
  }
  return $name
}

proc eco_split_net {driver_pin master name at_loads} {
  set block [ord::get_db_block]
  set name [eco_free_name $name]
  set term [sta::sta_to_db_pin $driver_pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return 0
  }
  set net [$term getNet]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [$net getITerms] {
    if {$load eq $term} continue
    lappend loads $load
    lassign [[$load getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $loads]} {
    return 0
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  if {!$at_loads} {
    lassign [[$term getInst] getLocation] x y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set split [odb::dbNet_create $block ${name}_net]
  $split setSigType [$net getSigType]
  foreach load $loads {
    $load disconnect
    $load connect $split
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return 1
}

proc eco_split_violations {master clock_master clock_slew} {
  set split 0
  foreach driver [eco_violating_drivers] {
    incr split [eco_split_net $driver $master eco_split_$split 0]
  }
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $clock_slew} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set leaves [get_full_name $driver] $driver
    }
  }
  set clock_split 0
  foreach driver [dict values $leaves] {
    incr clock_split [eco_split_net $driver $clock_master eco_clock_split_$clock_split 1]
  }
  global_connect
  puts "eco split: $split nets over their capacitance or slew limit and $clock_split clock leaves over $clock_slew ns split"
}

# Antenna diodes count as loads of their net. Those that the route stage's
# and the rounds' antenna repairs place took signal nets over the kit's
# fanout limit of 8 (5 nets in txfb and 10 in txfb_monitor on release
# 1.3's routed databases), and the next round's design repair buffered
# them: sg13g2_buf_1 on 164 and 206 fF of routed wire in run 33. Such a
# net hands its loads farthest from the driver, each with the diodes
# nearest to it, to a new driver at their centre, a buffer or a copy of
# the tie cell, until both nets are within the limit. Clock nets are left,
# since a split would move their sinks, and so are spare cells.
proc eco_diode_groups {loads diodes} {
  set groups [dict create]
  foreach load $loads {
    dict set groups $load [list $load]
  }
  foreach diode $diodes {
    lassign [[$diode getInst] getLocation] x y
    set nearest ""
    set best 1e18
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $load
      }
    }
    dict lappend groups $nearest $diode
  }
  return $groups
}

proc eco_split_diode_fanout {limit master} {
  set block [ord::get_db_block]
  set split 0
  set left 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    set diodes {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[[[$term getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $term
      } else {
        lappend loads $term
      }
    }
    if {$driver eq "" || ![llength $diodes] || [llength $loads] + [llength $diodes] <= $limit} continue
    if {[sta::is_clock [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]} continue
    set spare 0
    foreach term [$net getITerms] {
      if {[string match spare_* [[$term getInst] getName]]} { set spare 1 }
    }
    if {$spare} continue

    # far loads first
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set order [lsort -real -decreasing -index 1 [lmap load $loads {
      lassign [[$load getInst] getLocation] x y
      list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }]]
    set groups [eco_diode_groups $loads $diodes]
    set remaining [expr {[llength $loads] + [llength $diodes] + 1}]
    set moved {}
    foreach item $order {
      if {$remaining <= $limit} break
      set group [dict get $groups [lindex $item 0]]
      lappend moved {*}$group
      incr remaining -[llength $group]
    }
    if {$remaining > $limit || [llength $moved] > $limit} {
      incr left
      puts "diode fanout: [$net getName] left, its [llength $loads] loads and [llength $diodes] diodes do not part within $limit"
      continue
    }

    # the new driver at the moved pins' centre
    set sum_x 0
    set sum_y 0
    foreach term $moved {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set driver_master [[$driver getInst] getMaster]
    set tie [expr {[$driver_master getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]}]
    set name [eco_free_name [expr {$tie ? "eco_diode_tie_$split" : "eco_diode_split_$split"}]]
    set new_master [expr {$tie ? $driver_master : [[ord::get_db] findMaster $master]}]
    set cell [odb::dbInst_create $block $new_master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType SIGNAL
    foreach term $moved {
      $term disconnect
      $term connect $new_net
    }
    if {$tie} {
      [$cell findITerm [[$driver getMTerm] getName]] connect $new_net
    } else {
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $new_net
    }
    $cell setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $cell setPlacementStatus PLACED
    incr split
    puts [format "diode fanout: %s, %d loads and %d diodes, %d pins to %s" [$net getName] \
      [llength $loads] [llength $diodes] [llength $moved] $name]
  }
  global_connect
  puts "diode fanout: $split nets over $limit loads by their diodes split, $left left"
}
