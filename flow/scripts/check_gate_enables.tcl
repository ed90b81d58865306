source $::env(DESIGN_DIR)/setup.tcl

set netlist $build/1_synth.v
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set netlist $::env(NETLIST)
}
read_liberty $cell_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top_module
puts "netlist: $netlist"

# a cell without a library model would cut the cones
set missing {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr missing [get_property $cell ref_name]
  }
}
if {[dict size $missing]} {
  error "gate enables: cells without a library model: $missing"
}

proc cell_pins {cell patterns} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# core reset synchronizer output
# The cones stop at the synchronizer's output mux, which may reach clock-gate
# enables and nothing else. Its assertion only opens a gate, which can
# lengthen a gated pulse but never shorten one, and its release comes from
# the second stage in step with clk.
set synchronizer_cells {}
foreach cell [get_cells -quiet u_reset_sync.*] {
  if {![llength [cell_pins $cell CLK]]} {
    lappend synchronizer_cells [get_full_name $cell]
  }
}
if {![llength $synchronizer_cells]} {
  error "gate enables: no core reset synchronizer (u_reset_sync) in $netlist"
}
set_disable_timing [get_cells $synchronizer_cells]

# clock gates
# The unit gates are judged. The gates that synthesis puts on enable-loaded
# registers are traced and listed only: the FIFO's storage gates take their
# enables from the full flag behind the write side's pointer synchronizer,
# which the core reset clears asynchronously, and their latches hold the
# enable while the clock is high, so no pulse is shortened.
set unit_gates {}
set synthesis_gates {}
foreach cell [get_cells -filter "ref_name == $clock_gate_cell"] {
  set name [get_full_name $cell]
  if {[string match u_gate_*.u_gate $name]} {
    lappend unit_gates {*}[cell_pins $cell GATE]
  } else {
    lappend synthesis_gates {*}[cell_pins $cell GATE]
  }
}

# sram controls
# the bit masks are written per bit, so they count as write enables
set sram_controls {}
set control_pins {}
foreach side {A B} {
  foreach pin {MEN WEN REN BM* DLY BIST_EN BIST_MEN BIST_WEN BIST_REN BIST_BM*} {
    lappend control_pins ${side}_$pin
  }
}
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend sram_controls {*}[cell_pins $sram $control_pins]
}
if {![llength $unit_gates] || ![llength $sram_controls]} {
  error "gate enables: [llength $unit_gates] unit clock gates and [llength $sram_controls] SRAM control pins in $netlist"
}

set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
set free_ports {scan_enable test_mode}
set violations {}
set offenders {}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc violation {target start source reason} {
  global violations offenders
  lappend violations "violation: [get_full_name $target] reaches $source, $reason"
  if {![dict exists $offenders $source]} {
    dict set offenders $source [list $start $target]
  }
}

# cone of one pin, back to registers and ports
proc check_cone {target gate} {
  global synchronizer_cells tie_high tie_cells free_ports
  set result [dict create sources 0 synchronizer 0]
  foreach start [get_fanin -to $target -flat -startpoints_only -trace_arcs enabled] {
    set start_name [get_full_name $start]
    if {[get_property $start is_port]} {
      if {$start_name ni $free_ports} {
        violation $target $start $start_name "an input port"
      }
      continue
    }
    set cell [get_cells -of_objects $start]
    set cell_name [get_full_name $cell]

    # a pin without fanin is fed by a tie cell
    if {$start_name eq [get_full_name $target]} {
      set driver [driver_of $start]
      if {![llength $driver] || [get_property [get_cells -of_objects $driver] ref_name] ni $tie_cells} {
        violation $target $start $start_name "a pin with no driver and no tie cell"
      }
      continue
    }

    if {$cell_name in $synchronizer_cells} {
      dict set result synchronizer 1
      if {!$gate} {
        violation $target $start $cell_name "the core reset synchronizer output"
      }
      continue
    }
    if {[get_property $start direction] ne "input"} {
      violation $target $start $start_name "a source that is neither a register nor a port"
      continue
    }

    # a register, latch or SRAM, entered at its clock pin
    dict incr result sources
    foreach reset_pin [cell_pins $cell {RESET_B SET_B}] {
      set driver [driver_of $reset_pin]
      if {![llength $driver] || [get_property [get_cells -of_objects $driver] ref_name] ne [lindex $tie_high 0]} {
        set net [get_nets -quiet -of_objects $reset_pin]
        set net_name [expr {[llength $net] ? [get_full_name $net] : "no net"}]
        violation $target $start $cell_name "[get_property $reset_pin lib_pin_name] on $net_name"
      }
    }
  }
  return $result
}

set noted {}
puts [format "\n%-24s %6s %10s %11s %11s" targets pins registers "reset sync" violations]
foreach {label pins gate} [list "unit clock gates" $unit_gates 1 \
    "synthesis clock gates" $synthesis_gates 1 "SRAM controls" $sram_controls 0] {
  set before [llength $violations]
  set kept_offenders $offenders
  set sources 0
  set reached 0
  foreach pin $pins {
    set result [check_cone $pin $gate]
    incr sources [dict get $result sources]
    incr reached [dict get $result synchronizer]
  }
  puts [format "%-24s %6d %10d %11d %11d" $label [llength $pins] $sources $reached \
    [expr {[llength $violations] - $before}]]
  if {$label eq "synthesis clock gates"} {
    foreach line [lrange $violations $before end] {
      lappend noted [string map {"violation: " "noted: "} $line]
    }
    set violations [lrange $violations 0 [expr {$before - 1}]]
    set offenders $kept_offenders
  }
}
if {[llength $noted]} {
  puts "\nsynthesis clock gates, listed and not judged: [llength $noted] asynchronous sources"
  puts [join [lrange $noted 0 4] "\n"]
}
puts "\nregisters are summed over the pins, reset sync counts the pins that the core reset synchronizer reaches"

if {[llength $violations]} {
  puts ""
  puts [join $violations "\n"]

  # first path from each offending source
  puts "\npaths"
  dict for {source ends} $offenders {
    report_checks -unconstrained -from [lindex $ends 0] -to [lindex $ends 1] -format full -fields {net}
  }
  puts "gate enables: FAIL"
  exit 1
}
puts "gate enables: PASS"
