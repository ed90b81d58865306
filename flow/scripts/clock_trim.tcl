# The tree builder pads the shallow branches with delay buffers up to an
# estimate of the gated branches' latency, and overshoots on the stream
# unit's fine gates. The latest sink's branch loses its first delay buffer
# until insertion reaches the target or no delay buffer is left on it.
proc clock_path_delay_buffers {pin} {
  set found {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match delaybuf_* [$driver getName]]} {
      lappend found $driver
    }
    set input ""
    foreach term [$driver getITerms] {
      if {[[$term getMTerm] getName] in {A CLK} && [$term getNet] ne "NULL"} {
        set input $term
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $found
}

proc remove_delay_buffer {inst} {
  set block [ord::get_db_block]
  set input_net ""
  set output_net ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { set input_net [$term getNet] }
    if {[$term isOutputSignal]} { set output_net [$term getNet] }
  }
  foreach term [$output_net getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc latest_clock_sink {clock} {
  set latest ""
  set latest_arrival -1e9
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest $pin
    }
  }
  return [list $latest $latest_arrival]
}

proc trim_clock_padding {clock target limit} {
  set block [ord::get_db_block]
  for {set removed 0} {$removed < $limit} {incr removed} {
    lassign [latest_clock_sink $clock] pin arrival
    if {$arrival <= $target} break
    set name [get_full_name $pin]
    set term [sta::sta_to_db_pin $pin]
    set buffers [clock_path_delay_buffers $term]
    if {![llength $buffers]} break
    set first [lindex $buffers end]
    puts [format "clock trim: %s at %.3f ns, removing %s" $name $arrival [$first getName]]
    remove_delay_buffer $first
    estimate_parasitics -placement
  }
  lassign [latest_clock_sink $clock] pin arrival
  puts [format "clock trim: %d delay buffers removed, latest %s at %.3f ns" $removed [get_full_name $pin] $arrival]
}
