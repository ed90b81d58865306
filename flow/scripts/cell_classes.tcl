if {![info exists ::env(DESIGN_DIR)]} {
  set ::env(DESIGN_DIR) flow/txfb
}
source $::env(DESIGN_DIR)/setup.tcl

proc fail {message} {
  puts "cell classes: FAIL, $message"
  exit 1
}

# a database, or a synthesized netlist linked on the kit's LEF
set database $::env(CHECK_ODB)
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[file extension $database] eq ".v"} {
  set netlist $database
  if {[catch {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
      read_lef $lef
    }
    read_verilog $netlist
    link_design $top_module
  } message]} {
    fail "cannot link $netlist: $message"
  }
} else {
  set netlist [file join [file dirname $database] 1_synth.v]
  if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
    set netlist $::env(CHECK_NETLIST)
  }
  if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "no instances in $database"
}
set dbu [$block getDbUnitsPerMicron]

# masters as synthesized, to tell resized cells
if {![file readable $netlist]} {
  fail "cannot read the netlist $netlist"
}
set synthesized {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+)\s+(\S+)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ ""} $name] $master
  }
}
close $file
if {[dict size $synthesized] == 0} {
  fail "no cells in the netlist $netlist"
}

set units {u_transform u_polyphase u_peak u_stream u_dac_fifo u_notch_monitor u_clock_control}

proc own_unit {name} {
  global units
  if {![regexp {^(u_\w+)[.]} $name -> prefix]} {
    return ""
  }
  if {$prefix in $units} {
    return $prefix
  }
  return other
}

# A cell without a unit prefix (a buffer, tie or clock cell that the flow
# added) goes to the unit that holds most of the cells it drives, followed
# through other such cells. One that drives only ports is top-level, one
# that drives nothing is unattributed.
set attributed {}
proc load_unit {inst} {
  global attributed
  set name [$inst getName]
  set unit [own_unit $name]
  if {$unit ne ""} {
    return $unit
  }
  if {[dict exists $attributed $name]} {
    return [dict get $attributed $name]
  }
  dict set attributed $name unattributed
  set votes {}
  foreach term [$inst getITerms] {
    if {[$term getIoType] ne "OUTPUT"} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      dict incr votes [load_unit [$load getInst]]
    }
    if {[llength [$net getBTerms]] > 0} {
      dict incr votes top-level
    }
  }
  set unit unattributed
  set best 0
  foreach candidate [lsort [dict keys $votes]] {
    if {$candidate ne "unattributed" && [dict get $votes $candidate] > $best} {
      set unit $candidate
      set best [dict get $votes $candidate]
    }
  }
  dict set attributed $name $unit
  return $unit
}

proc cell_class {name master} {
  global synthesized
  set added {
    clkbuf_pad_*       "clock padding"
    clkbuf_capture_pad_* "clock padding"
    clkbuf_sram_pad_*  "clock padding"
    eco_clock_pad_*    "clock padding"
    clkbuf_fanout_*    "clock splits"
    eco_clock_split_*  "clock splits"
    clkbuf_gate_*      "clock gate buffers"
    clkbuf_fork_*      "clock trunk"
    clkbuf_tap_*       "clock trunk"
    clkbuf_port_*      "clock trunk"
    clkbuf_leaf_*      "clock tree leaves"
    clkbuf_sram_*      "clock tree leaves"
    clkbuf_*           "clock tree upper levels"
    clkload*           "clock tree dummy loads"
    delaybuf_*         "clock tree delay buffers"
    eco_clock_sink_*   "clock tree leaves"
    fanout*            "design repair buffers"
    wire*              "design repair buffers"
    load_slew*         "design repair buffers"
    max_cap*           "design repair buffers"
    rebuffer*          "setup repair buffers"
    split*             "setup repair buffers"
    eco_split_*        "ECO split buffers"
    eco_setup_split_*  "ECO split buffers"
    eco_diode_split_*  "ECO split buffers"
    eco_diode_tie_*    "tie cells"
    input*             "port buffers"
    output*            "port buffers"
    tie_split_*        "tie cells"
    scan_lockup_tie_*  "tie cells"
    scan_lockup_*      "scan lockup latches"
  }
  if {[string match sg13g2_dlygate* $master] && ([string match hold* $name] || [string match eco_hold_pad_* $name])} {
    return "hold delay cells"
  }
  if {[string match hold* $name]} {
    return "hold buffers"
  }
  if {[own_unit $name] eq "" && ![dict exists $synthesized $name]} {
    foreach {pattern class} $added {
      if {[string match $pattern $name]} {
        return $class
      }
    }
    return ""
  }
  if {[regexp {^sg13g2_(s?df|dl)} $master]} {
    return "flops $master"
  }
  if {[dict exists $synthesized $name]} {
    if {[dict get $synthesized $name] ne $master} {
      return "logic, resized"
    }
    return logic
  }
  # gates that the clock tree cloned for the east column
  if {[string match *_east $name] && [string match sg13g2_*lgcp* $master]} {
    return "clock gate clones"
  }
  return ""
}

# sums by class and unit, physical cells left out as utilization counts
set area {}
set count {}
set total 0.0
set excluded 0.0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    set excluded [expr {$excluded + $cell_area}]
    continue
  }
  set name [$inst getName]
  set class [cell_class $name [$master getName]]
  if {$class eq ""} {
    lappend unknown "$name ([$master getName])"
    continue
  }
  set unit [load_unit $inst]
  dict set area $class $unit [expr {[dict exists $area $class $unit] ? [dict get $area $class $unit] + $cell_area : $cell_area}]
  dict set count $class $unit [expr {[dict exists $count $class $unit] ? [dict get $count $class $unit] + 1 : 1}]
  set total [expr {$total + $cell_area}]
}
if {[llength $unknown] > 0} {
  foreach entry [lrange $unknown 0 19] {
    puts "no class: $entry"
  }
  fail "[llength $unknown] instances fall in no class"
}

# table, um2, units across
set columns [concat $units other top-level unattributed]
set header [format "%-30s" "class (um2) in $database"]
foreach unit $columns {
  append header [format " %15s" $unit]
}
append header [format " %10s %8s" total cells]
puts $header
set column_totals {}
foreach class [lsort [dict keys $area]] {
  set row [format "%-30s" $class]
  set row_total 0.0
  set row_count 0
  foreach unit $columns {
    set value 0.0
    if {[dict exists $area $class $unit]} {
      set value [dict get $area $class $unit]
      incr row_count [dict get $count $class $unit]
    }
    append row [format " %15.0f" $value]
    set row_total [expr {$row_total + $value}]
    dict set column_totals $unit [expr {([dict exists $column_totals $unit] ? [dict get $column_totals $unit] : 0.0) + $value}]
  }
  append row [format " %10.0f %8d" $row_total $row_count]
  puts $row
}
set row [format "%-30s" total]
foreach unit $columns {
  append row [format " %15.0f" [dict get $column_totals $unit]]
}
append row [format " %10.0f" $total]
puts $row
puts [format "%-30s %.0f um2, %d macros not counted" "fill, tap and antenna cells" $excluded $macros]
puts "cells without a unit prefix go to the unit of most of their loads, [llength [dict keys $attributed]] such cells"
puts "cell classes: done"
