# Edits for the misses that run 17 left after three ECO rounds, each found
# on the extracted database and made where its cause lies:
# - the clock tree: sinks later than the window lose pad or delay buffers
#   next to them, and early leaves get pad buffers ahead of them, so that
#   every sink's arrival lies inside the window of the clock report's limits;
# - clock sinks whose slew is over the limit get a buffer of their own
#   beside them (the lockup latch's dac_clk leaf ran 935 um across the die);
# - a weak driver on a failing setup path whose net is long gets a strong
#   buffer beside it (an xnor2_1 drove 112 fF at 1.44 ns in butterfly 0);
# - a port path that misses hold at the fast corner gets a delay cell at
#   its register.
# Clock arrivals are read as the clock report reads them, without the
# on-chip variation derates, which are put back afterwards.
source flow/scripts/eco_split.tcl

proc eco_db_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# the input that carries the clock: a buffer's A, a clock gate's CLK
proc eco_db_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} { return $term }
  }
  return NULL
}

# antenna diodes and the tree builder's dummy loads are no clock sinks
proc eco_passive_load {term} {
  set inst [$term getInst]
  return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp" || [string match clkload* [$inst getName]]}]
}

proc eco_sta_pin {term} {
  return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc eco_clock_arrival {term} {
  return [get_property [eco_sta_pin $term] arrival_max_rise]
}

proc eco_without_derates {body} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
  }
  set result [uplevel 1 $body]
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 0.95 $kind
    set_timing_derate -late 1.05 $kind
  }
  return $result
}

# the register and macro clock pins below a clock net, through buffers
proc eco_clock_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] || [eco_passive_load $term]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [[$term getMTerm] getName] in {CLK GATE_N GATE}} {
      lappend sinks $term
      continue
    }
    set output [eco_db_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[eco_clock_sinks [$output getNet]]
    }
  }
  return $sinks
}

proc eco_remove_buffer {inst} {
  set input_net [[eco_db_input $inst] getNet]
  set output_net [[eco_db_output $inst] getNet]
  foreach term [$output_net getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# a buffer between a pin and the net that drives it, at the given place
proc eco_buffer_before {term master name x y} {
  set block [ord::get_db_block]
  set name [eco_free_name $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set upstream [$term getNet]
  $net setSigType [$upstream getSigType]
  $term disconnect
  $term connect $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Sinks later than high lose the pad or delay buffers nearest to them, one
# at a time, while every sink below the buffer stays at or above low; then
# leaves whose sinks all come before low get pad buffers at their input,
# as many steps as keep their latest sink at or below high.
# the window's floor, the latest sink or the window's top if that is earlier,
# less the spread that the skew limit allows with margin
proc eco_clock_floor {clock high spread} {
  set latest [eco_without_derates {
    set latest ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    set latest
  }]
  if {$latest eq ""} {
    error "clock window: $clock reaches no register"
  }
  set floor [expr {min($latest, $high) - $spread}]
  puts [format "clock window: latest sink %.3f ns, floor %.3f ns" $latest $floor]
  return $floor
}

# the tree's delay buffers and pads, the SRAM capture and SRAM pin pads
# among them, and the ECO's own pads; spare cells never
proc eco_tree_pad {name} {
  return [expr {![string match spare_* $name] &&
    [regexp {^(delaybuf_|clkbuf_pad_|clkbuf_capture_pad_|clkbuf_sram_pad_|eco_clock_pad_)} $name]}]
}

proc eco_balance_clock {clock low high step pad_master setup_margin} {
  set block [ord::get_db_block]
  set removed 0
  set padded 0
  set held 0
  # A pad delays the paths that its sinks launch by its step: run 29's
  # targeted round padded 328 leaves of txfb up to the floor and took setup
  # from +0.005 to -0.231 ns, which the late rounds, without buffering,
  # left at -0.134. A leaf therefore gets only as many steps as the setup
  # slack of the paths that its sinks launch allows, less the margin, read
  # with the derates, before the window's arrivals are read without them.
  set launch_slack [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set worst 1e30
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set slack [get_property [eco_sta_pin $term] slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
    dict set launch_slack [sta::sta_to_db_pin $pin] $worst
  }
  eco_without_derates {
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property $pin arrival_max_rise] > $high} {
        lappend late [sta::sta_to_db_pin $pin]
      }
    }
    # the pad buffers on each late sink's branch, nearest first
    set planned {}
    foreach term $late {
      set net [$term getNet]
      while {$net ne "NULL"} {
        set driver [eco_db_output_of_net $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[eco_tree_pad [$inst getName]]} {
          if {![dict exists $planned [$inst getName]]} {
            set sinks [eco_clock_sinks [$driver getNet]]
            set arrivals [lmap sink $sinks {eco_clock_arrival $sink}]
            set delay [expr {[eco_clock_arrival $driver] - [eco_clock_arrival [eco_db_input $inst]]}]
            dict set planned [$inst getName] [list $inst $delay \
              [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $sinks]
          }
          break
        }
        set input [eco_db_input $inst]
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
    dict for {name plan} $planned {
      lassign $plan inst delay earliest latest sinks
      if {$earliest - $delay < $low} {
        puts [format "clock balance: %s kept, its earliest sink would fall to %.3f ns" $name [expr {$earliest - $delay}]]
        continue
      }
      puts [format "clock balance: %s removed, %d sinks from %.3f-%.3f ns by %.3f ns" \
        $name [llength $sinks] $earliest $latest $delay]
      eco_remove_buffer $inst
      incr removed
    }
    # early leaves
    set arrival_of [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set arrival_of [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    set leaves {}
    dict for {term arrival} $arrival_of {
      if {$arrival >= $low} continue
      set driver [eco_db_output_of_net [$term getNet]]
      if {$driver ne "NULL"} { dict set leaves [[$driver getInst] getName] $driver }
    }
    dict for {name driver} $leaves {
      set inst [$driver getInst]
      set sinks {}
      set other 0
      foreach term [[$driver getNet] getITerms] {
        if {$term eq $driver || [eco_passive_load $term]} continue
        if {[dict exists $arrival_of $term]} { lappend sinks $term } else { incr other }
      }
      if {$other || ![llength $sinks]} {
        puts "clock balance: leaf $name drives more than register clock pins, left alone"
        continue
      }
      set arrivals [lmap term $sinks {dict get $arrival_of $term}]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      set count [expr {int(ceil(($low - $earliest) / $step))}]
      while {$count > 0 && $latest + $count * $step > $high} { incr count -1 }
      set room [tcl::mathfunc::min {*}[lmap term $sinks {dict get $launch_slack $term}]]
      set wanted $count
      while {$count > 0 && $count * $step > $room - $setup_margin} { incr count -1 }
      if {$count < $wanted} {
        incr held
        puts [format "clock balance: leaf %s, %d of %d pad buffers, its sinks launch paths at %.3f ns" \
          $name $count $wanted $room]
      }
      if {$count < 1} continue
      lassign [$inst getLocation] x y
      set input [eco_db_input $inst]
      for {set i 0} {$i < $count} {incr i} {
        incr padded
        eco_buffer_before $input $pad_master eco_clock_pad_$padded $x $y
      }
      puts [format "clock balance: leaf %s, %d sinks from %.3f-%.3f ns, %d pad buffers" \
        $name [llength $sinks] $earliest $latest $count]
    }
  }
  puts "clock balance: $removed buffers removed, $padded pad buffers added, window $low-$high ns, $held leaves held short by setup"
}

proc eco_db_output_of_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# every clock sink whose slew is over the limit gets a buffer of its own,
# halfway between its driver and the pin, so that both wires are half as
# long: at the pin it left the long wire at the buffer's input, and the
# round after split bank 0's leaf again (run 18)
proc eco_isolate_clock_sinks {slew master} {
  set isolated 0
  set pins [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "is_memory == 1"] -filter "direction == input"]]
  foreach pin $pins {
    if {![sta::is_clock $pin]} continue
    set value [get_property $pin slew_max_rise]
    if {$value <= $slew} continue
    set term [sta::sta_to_db_pin $pin]
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver [eco_db_output_of_net [$term getNet]]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    incr isolated
    eco_buffer_before $term $master eco_clock_sink_$isolated $x $y
    puts [format "clock sink: %s at %.3f ns gets a buffer of its own" [get_full_name $pin] $value]
  }
  global_connect
  puts "clock sink: $isolated sinks over $slew ns buffered"
}

# On each setup path below the slack, a driver whose output slew is over
# the slew and whose net is over the capacitance gets the strong buffer
# beside it, which then drives the net.
proc eco_split_setup_stages {slack slew cap master} {
  set block [ord::get_db_block]
  set split 0
  set done {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[sta::is_clock $pin]} continue
      set name [get_full_name $pin]
      if {[dict exists $done $name]} continue
      if {[get_property $pin slew_max_rise] < $slew && [get_property $pin slew_max_fall] < $slew} continue
      set net [get_nets -of_objects $pin]
      set load [[lindex $net 0] capacitance [sta::find_scene slow] max]
      if {$load < $cap * 1e-15} continue
      dict set done $name 1
      set term [sta::sta_to_db_pin $pin]
      set inst [$term getInst]
      lassign [$inst getLocation] x y
      set dbnet [$term getNet]
      set name [eco_free_name eco_setup_split_$split]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set out [odb::dbNet_create $block ${name}_net]
      foreach load_term [$dbnet getITerms] {
        if {$load_term eq $term} continue
        $load_term disconnect
        $load_term connect $out
      }
      foreach bterm [$dbnet getBTerms] {
        $bterm disconnect
        $bterm connect $out
      }
      [$buffer findITerm A] connect $dbnet
      [$buffer findITerm X] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "setup split: %s, %.0f fF at %.3f ns" $name [expr {$load * 1e15}] \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
      incr split
    }
  }
  global_connect
  puts "setup split: $split drivers on paths under $slack ns"
}

# With both corners loaded, the SDC's reference register for the port
# budgets is the one nearest the mean arrival at both corners together,
# and sign-off takes the one nearest each corner's own mean. The offset of
# each reference from the corner's mean is added to the hold margin. While
# the ECO read the SDC ahead of the extracted wires, the reference came
# 0.20 ns late at the fast corner (run 17: 1.195 against 0.994 ns), and a
# port path that passed hold in the ECO by 0.17 ns missed it at sign-off by
# 0.03 ns. With the wires read first it lies within 2 ps of both means on
# run 26's databases.
proc eco_port_reference_offset {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offset 0.0
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    set pin $::clock_arrival::chosen($key)
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner] || ![dict exists $means $corner]} {
      error "eco_port_reference_offset: no $corner arrival for the reference of $clock"
    }
    set offset [expr {max($offset, ([dict get $times $clock $corner] - [dict get $means $corner]) * 1e9)}]
  }
  return $offset
}

# a register that a port path reaches with less than the margin of hold
# at the fast corner gets delay cells ahead of its data pin
proc eco_pad_port_hold {corner margin master count} {
  set padded 0
  set offset [eco_port_reference_offset clk $corner]
  set threshold [expr {$margin + $offset}]
  puts [format "port hold: the reference lies %.3f ns after the %s mean, threshold %.3f ns" $offset $corner $threshold]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {clk dac_clk rst_n dac_rst_n}} { lappend inputs $name }
  }
  foreach path [find_timing_paths -path_delay min -from [get_ports $inputs] -corner $corner \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $threshold] {
    set end [get_property $path endpoint]
    set term [sta::sta_to_db_pin $end]
    if {$term eq "NULL"} continue
    lassign [[$term getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      incr padded
      eco_buffer_before $term $master eco_hold_pad_$padded $x $y
    }
    puts [format "port hold: %s at %.3f ns, %d delay cells" [get_full_name $end] [get_property $path slack] $count]
  }
  global_connect
  puts "port hold: $padded delay cells"
}

# repair_timing strings buffers of one input and one load in series on a
# path that it then fails on (22 in butterfly 0's adder in run 17, 2.3 ns);
# runs of at least the given length on paths under the slack are taken out,
# and the next round's repair rebuffers what needs it
proc eco_chain_span {names} {
  set xs {}
  set ys {}
  set block [ord::get_db_block]
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Only the setup repair's own buffers (rebuffer*) make a run. The design
# repair's buffers on long nets (wire*) carry their wire and end a run,
# and spare cells are never taken.
proc eco_chain_buffer {pin pattern} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {![get_property $cell is_buffer] || [sta::is_clock $pin] || ![string match $pattern $name] ||
      [string match wire* $name] || [string match spare_* $name]} {
    return ""
  }
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
    return ""
  }
  return $name
}

proc eco_buffer_chains {slack length {pattern rebuffer*} {span 1e9}} {
  set doomed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $slack] {
    set runs {}
    set run {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set name [eco_chain_buffer $pin $pattern]
      if {$name ne ""} {
        lappend run $name
        continue
      }
      lappend runs $run
      set run {}
    }
    # the run that ends on the endpoint
    lappend runs $run
    foreach run $runs {
      if {[llength $run] >= $length && [eco_chain_span $run] <= $span} {
        foreach name $run { dict set doomed $name 1 }
      }
    }
  }
  return [dict keys $doomed]
}

proc eco_remove_buffer_chains {slack length} {
  set doomed [eco_buffer_chains $slack $length]
  set block [ord::get_db_block]
  foreach name $doomed {
    eco_remove_buffer [$block findInst $name]
  }
  puts "buffer chains: [llength $doomed] buffers removed from runs of $length or more on paths under $slack ns"
}
