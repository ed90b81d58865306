source flow/scripts/clock_fanout.tcl

# The tree's delay buffers and its pads, the SRAM capture and SRAM pin
# pads among them, can be taken back; spare cells never are.
proc clock_tree_pad {name} {
  return [expr {![string match spare_* $name] &&
    [regexp {^(delaybuf_|clkbuf_pad_|clkbuf_capture_pad_|clkbuf_sram_pad_)} $name]}]
}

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
    if {[clock_tree_pad [$driver getName]]} {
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

# every sink over the target loses the first delay buffer on its branch in
# each round, and the tree is timed again before the next round
proc trim_clock_padding {clock target rounds} {
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set doomed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property $pin arrival_max_rise] <= $target} continue
      set buffers [clock_path_delay_buffers [sta::sta_to_db_pin $pin]]
      if {[llength $buffers]} {
        dict set doomed [lindex $buffers end] 1
      }
    }
    if {![dict size $doomed]} break
    foreach inst [dict keys $doomed] {
      remove_clock_buffer $inst
      incr removed
    }
    estimate_parasitics -placement
    lassign [latest_clock_sink $clock] pin arrival
    puts [format "clock trim: round %d, %d delay buffers removed, latest %s at %.3f ns" \
      [expr {$round + 1}] [dict size $doomed] [get_full_name $pin] $arrival]
  }
  lassign [latest_clock_sink $clock] pin arrival
  puts [format "clock trim: %d delay buffers removed, latest %s at %.3f ns" $removed [get_full_name $pin] $arrival]
}

# The ungated registers (stream unit, FIFO write side, reset and gate control)
# sit high in the tree and come out up to 0.8 ns ahead of the gated units'
# latest sinks. Every leaf buffer whose sinks all arrive more than the given
# skew before the latest sink gets buffers ahead of it, one for each whole
# step of the given delay that it lacks. The floor stays where the first
# round set it, so that a padded leaf never raises it.
proc clock_leaf_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    if {[[$term getMTerm] getName] in {CLK GATE_N} || [[[$term getInst] getMaster] isBlock] ||
        [string match *CLK [[$term getMTerm] getName]]} {
      lappend sinks $term
    }
  }
  return $sinks
}

# The floor follows the latest sink only up to the given ceiling: a branch
# that the trim cannot bring down, since it has no delay buffer left, would
# otherwise pull every other leaf up after it (txfb_monitor's first tree:
# a gated polyphase branch at 3.118 ns, 1,419 pad buffers and a global route
# that kept 793 overflow).
proc pad_early_leaves {clock skew step master rounds {ceiling 1e9}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  set added 0
  lassign [latest_clock_sink $clock] pin latest
  if {$latest > $ceiling} {
    puts [format "clock pad: latest sink %s at %.3f ns, above the ceiling %.3f ns" [get_full_name $pin] $latest $ceiling]
  }
  set floor [expr {min($latest, $ceiling) - $skew}]
  for {set round 0} {$round < $rounds} {incr round} {
    set arrival_of [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set arrival_of [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    set candidates [dict create]
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set sinks [clock_leaf_sinks [$output getNet]]
      if {![llength $sinks]} continue
      # a leaf that also drives a clock gate or a macro is left alone
      set known [lmap term $sinks {expr {[dict exists $arrival_of $term] ? [dict get $arrival_of $term] : ""}}]
      if {"" in $known} continue
      set latest_here [tcl::mathfunc::max {*}$known]
      set count [expr {int(($floor - $latest_here) / $step + 0.5)}]
      if {$count >= 1} {
        dict set candidates $inst $count
      }
    }

    # A buffer below another one that is padded in this round waits for the
    # next round, since the padding above delays its sinks too.
    set padded 0
    dict for {inst count} $candidates {
      set above 0
      set net [[$inst findITerm A] getNet]
      while {$net ne "NULL" && !$above} {
        set driver [clock_fanout_driver $net]
        if {$driver eq ""} break
        set driver [$driver getInst]
        if {[dict exists $candidates $driver]} {
          set above 1
          break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
      if {$above} continue
      set input [$inst findITerm A]
      lassign [$inst getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        incr added
        set pad [odb::dbInst_create $block $buffer_master "clkbuf_pad_$added"]
        set pad_net [odb::dbNet_create $block "clknet_pad_$added"]
        $pad_net setSigType CLOCK
        set upstream [$input getNet]
        $input disconnect
        $input connect $pad_net
        [$pad findITerm A] connect $upstream
        [$pad findITerm X] connect $pad_net
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
      }
      incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
    puts [format "clock pad: round %d, %d leaf buffers padded, floor %.3f ns" [expr {$round + 1}] $padded $floor]
  }
  global_connect
  puts "clock pad: $added buffers added"
}

# On the extracted tree the padded branches can come out latest: the stream
# unit's registers read 2.782 ns against an earliest pin at 2.004 ns (run 17).
# Sinks later than the earliest clock pin by more than the skew, or later
# than the insertion goal, lose the first delay or pad buffer on their
# branch; the timer updates after each round without a new estimate.
proc trim_extracted_clock {clock skew insertion rounds} {
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set earliest 1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $earliest} {
        set earliest $arrival
      }
    }
    set target [expr {min($earliest + $skew, $insertion)}]
    set doomed {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property $pin arrival_max_rise] <= $target} continue
      set buffers [clock_path_delay_buffers [sta::sta_to_db_pin $pin]]
      if {[llength $buffers]} {
        dict set doomed [lindex $buffers end] 1
      }
    }
    if {![dict size $doomed]} break
    foreach inst [dict keys $doomed] {
      remove_clock_buffer $inst
      incr removed
    }
    puts [format "clock trim: round %d, earliest %.3f ns, target %.3f ns, %d buffers removed" \
      [expr {$round + 1}] $earliest $target [dict size $doomed]]
  }
  puts "clock trim: $removed buffers removed on the extracted tree"
}
