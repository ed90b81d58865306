# each SRAM against the registers that capture its read data, through
# buffers and the first gates
proc capture_registers {pins} {
  set registers {}
  set visited {}
  for {set depth 0} {$depth < 6 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set cell_name [get_full_name $cell]
        if {[dict exists $visited $cell_name]} continue
        dict set visited $cell_name 1
        if {[get_property $cell is_memory]} continue
        if {[llength [get_pins -quiet $cell_name/CLK]]} {
          lappend registers $cell
        } else {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set pins $next
  }
  return $registers
}

# the read-data pins of an SRAM port that drive a load
proc sram_read_outputs {name port} {
  set outputs {}
  foreach pin [get_pins -quiet $name/${port}_DOUT*] {
    # an open read-data pin has no net in the database, which STA would name NULL
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net eq "NULL"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# The tree stage's repair and legalization come after align_sram_capture
# has read the capture leaves, and they move them: in the first trial of
# the own buffers the worst SRAM read 0.148 ns before that repair and
# 0.183 ns after it, and the capture registers of banks 0 to 3 spread over
# 0.232 to 0.240 ns against the 0.20 ns window. The window is therefore
# read again on the repaired placement. With mend set, capture leaves more
# than one step under their port's latest register get pads once more and
# the count of pads is returned, so that the stage repairs timing and
# reads again. Without it, or with no capture leaf to pad, a port that still
# misses stops the stage if it is beyond the clock report's budget; a port
# within it is left to the ECO's SRAM round, since the mend pads only
# capture leaves and cannot delay an early SRAM pin (banks 0 to 2 of txfb,
# 0.184 to 0.214 ns, run 48).
proc sram_capture_window {window lead tolerance step pad_master gate_masters mend} {
  estimate_parasitics -placement
  set ports [sram_ports]
  if {![dict size $ports]} {
    error "sram window: no SRAM port with capture registers to read"
  }
  set misses 0
  set beyond_budget 0
  set within_budget 0
  set counts [dict create]
  clock_no_derates {
    dict for {clock_pin captures} $ports {
      set arrivals [clock_arrivals $captures]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
      set distance [expr {max($arrival - $earliest, $latest - $arrival)}]
      set verdict ""
      if {$latest - $earliest > $window || $distance > $lead + $tolerance} {
        set verdict ", miss"
        if {$distance > $::sram_capture_budget} {
          incr beyond_budget
        }
        if {$mend || $distance > $::sram_capture_budget} {
          incr misses
        } else {
          incr within_budget
          set verdict ", miss within the budget, left to the ECO's SRAM round"
        }
      }
      puts [format "sram window: %s at %.3f ns, capture registers %.3f to %.3f ns, spread %.3f ns, worst %.3f ns%s" \
        $clock_pin $arrival $earliest $latest [expr {$latest - $earliest}] $distance $verdict]
      if {$verdict eq ""} continue
      foreach pin $captures {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [clock_tree_driver $net $gate_masters]
        if {$driver eq ""} continue
        set leaf [$driver getInst]
        if {[[$leaf getMaster] getName] in $gate_masters} continue
        set sinks [lmap term [$net getITerms] {
          if {[$term isOutputSignal]} continue
          set term
        }]
        if {0 in [lmap term $sinks {clock_register_pin $term $gate_masters}]} continue
        set leaf_arrivals [lmap term $sinks {get_property [clock_sta_pin $term] arrival_max_rise}]
        if {[tcl::mathfunc::min {*}$leaf_arrivals] >= $latest - $window} continue
        set count [expr {int(($latest - [tcl::mathfunc::max {*}$leaf_arrivals]) / $step)}]
        if {$count < 1} continue
        if {![dict exists $counts $leaf] || [dict get $counts $leaf] < $count} {
          dict set counts $leaf $count
        }
      }
    }
  }
  if {!$misses} {
    puts "sram window: every port within [format %.2f $window] ns and [format %.2f [expr {$lead + $tolerance}]] ns\
      or, $within_budget of them, within the clock report's [format %.2f $::sram_capture_budget] ns"
    return 0
  }
  if {!$mend} {
    error "sram window: $misses SRAM ports miss their capture window after the repair"
  }
  set master [[ord::get_db] findMaster $pad_master]
  set added 0
  dict for {leaf count} $counts {
    clock_pad_input [$leaf findITerm A] $master clkbuf_capture_pad $count
    incr added $count
  }
  puts "sram window: $misses ports miss, [dict size $counts] capture leaves padded with $added buffers"
  if {!$added && $beyond_budget} {
    error "sram window: $beyond_budget SRAM ports miss beyond the budget and no capture leaf can be padded"
  }
  if {!$added} {
    puts "sram window: no capture leaf to pad, the $misses ports that miss are within the clock report's\
      [format %.2f $::sram_capture_budget] ns and left to the ECO's SRAM round"
    return 0
  }
  global_connect
  return $added
}
