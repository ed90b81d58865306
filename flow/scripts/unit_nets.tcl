source $::env(DESIGN_DIR)/setup.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
set netlist $build/1_synth.v
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set netlist $::env(NETLIST)
}
read_verilog $netlist
link_design $top_module
set block [ord::get_db_block]

# place of a cell: its SRAM, its unit, or the top level
proc place_of {inst} {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return [lindex [split $name .] end-1]
  }
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc is_register {inst} {
  return [regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]
}

# clocks, resets, scan controls and ties reach every unit and are left out
proc is_global {net} {
  global tie_high tie_low
  if {[llength [$net getITerms]] > 40} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
      return 1
    }
    if {$pin in {CLK GCLK RESET_B SCE}} {
      return 1
    }
  }
  return 0
}

# signals between places, each net counted once for each pair of places it joins
array set pair_count {}
# SRAM pins, by the place and kind of the cell at the other end
array set sram_pins {}
array set sram_register_ends {}
set sram_names {}
set skipped 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[is_global $net]} {
    incr skipped
    continue
  }
  set places {}
  set srams {}
  set register_end 0
  set logic_end 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set place [place_of $inst]
    if {$place ni $places} {
      lappend places $place
    }
    if {[[$inst getMaster] isBlock]} {
      lappend srams $place
    } elseif {[is_register $inst]} {
      set register_end 1
    } else {
      set logic_end 1
    }
  }
  set places [lsort $places]
  for {set i 0} {$i < [llength $places]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $places]} {incr j} {
      set key "[lindex $places $i] [lindex $places $j]"
      if {![info exists pair_count($key)]} {
        set pair_count($key) 0
      }
      incr pair_count($key)
    }
  }
  foreach sram [lsort -unique $srams] {
    if {$sram ni $sram_names} {
      lappend sram_names $sram
    }
    foreach field {pins registers} {
      if {![info exists sram_pins($sram)]} {
        set sram_pins($sram) 0
        set sram_register_ends($sram) 0
      }
    }
    incr sram_pins($sram)
    if {$register_end && !$logic_end} {
      incr sram_register_ends($sram)
    }
  }
}

set report [open $build/reports/unit_nets.txt w]
puts $report "signals between places (nets joining both), $skipped clock, reset, scan and tie nets left out"
foreach key [lsort [array names pair_count]] {
  puts $report [format "%-14s %-14s %6d" {*}$key $pair_count($key)]
}
puts $report ""
puts $report "SRAM signal nets, and those whose other ends are registers only"
foreach sram [lsort $sram_names] {
  puts $report [format "%-10s %5d %5d" $sram $sram_pins($sram) $sram_register_ends($sram)]
}
close $report
puts [exec cat $build/reports/unit_nets.txt]
