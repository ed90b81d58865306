# A clock sink that the targeted round gave a buffer of its own can come
# out later than the window of the clock report, since the buffer adds a
# stage behind its leaf: u_peak.w_q[52]_reg read 2.752 ns against 2.7 (the
# trial of run 20). Such a buffer takes its input one level up the tree,
# from the net that feeds its former driver, so that it stands beside that
# driver instead of behind it. Arrivals are read without the derates, as
# the clock report reads them.
source flow/scripts/eco_targets.tcl

proc eco_retap_late_sinks {clock high} {
  set moved 0
  eco_without_derates {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= $high} continue
      set term [sta::sta_to_db_pin $pin]
      set driver [eco_db_output_of_net [$term getNet]]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      if {![string match eco_clock_sink_* [$buffer getName]]} continue
      set input [eco_db_input $buffer]
      set upstream [eco_db_output_of_net [$input getNet]]
      if {$upstream eq "NULL"} continue
      set parent [eco_db_input [$upstream getInst]]
      # only a buffer is stepped over, never a clock gate
      if {$parent eq "NULL" || ![string match sg13g2_buf_* [[[$upstream getInst] getMaster] getName]]} continue
      set net [$parent getNet]
      $input disconnect
      $input connect $net
      incr moved
      puts [format "clock retap: %s at %.3f ns, %s now fed beside %s" \
        [get_full_name $pin] $arrival [$buffer getName] [[$upstream getInst] getName]]
    }
  }
  puts "clock retap: $moved sink buffers moved up one level"
}

# The tree builder balances the SRAMs' clock pins against the whole tree
# with chains of delay buffers, and they came out 0.31 to 0.53 ns after the
# registers that capture their read data in txfb_monitor (run 25; 0.30 to
# 0.37 ns at three banks in txfb), against the clock report's 0.25. On
# the branches that clock only SRAMs, delay buffers are taken out and other
# buffers are fed one level up, the largest gain first, while the worst
# distance of the SRAM ports below them from their capture registers'
# arrivals falls and no SRAM pin comes before low. An edit saves between a
# share of the stage's delay and all of it: in txfb's trial on run 25's
# seventh round, taking out a delay buffer of 0.115 ns brought three SRAM
# pins 0.061 to 0.085 ns earlier, and in txfb_monitor's trial on its last
# round, edits counted at 0.6 of their delay took bank 0's clock pin 0.12
# ns under its capture registers. Both ends are carried, and an edit is
# made only if the worst of either falls. The extraction after the round
# gives the real arrivals.
source flow/scripts/sram_capture.tcl
# a port's arrival is carried as a pair, the edits counted at a share of
# their delay and in full, and its worst distance is that of either
proc eco_sram_port_worst {arrivals earliest latest} {
  set worst 0.0
  foreach arrival $arrivals {
    set worst [expr {max($worst, abs($arrival - $earliest), abs($arrival - $latest))}]
  }
  return $worst
}
proc eco_sram_shift {arrivals delay share} {
  lassign $arrivals high low
  return [list [expr {$high - $share * $delay}] [expr {$low - $delay}]]
}
proc eco_align_sram_clocks {limit low fanout share} {
  set removed 0
  eco_without_derates {
    # each SRAM port with read data: its clock pin's arrival and the span
    # of its capture registers' arrivals
    set ports {}
    foreach sram [get_cells -filter "is_memory == 1"] {
      set name [get_full_name $sram]
      foreach port {A B} {
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        set outputs [sram_read_outputs $name $port]
        if {![llength $clock_pin] || ![llength $outputs]} continue
        set arrivals {}
        foreach cell [capture_registers $outputs] {
          lappend arrivals [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]
        }
        if {![llength $arrivals]} continue
        set arrival [get_property $clock_pin arrival_max_rise]
        dict set ports [get_full_name $clock_pin] [list [list $arrival $arrival] \
          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      }
    }
    # delay buffers on the SRAM clock branches that clock nothing else
    set candidates {}
    set arrival_of {}
    dict for {pin_name port} $ports {
      set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
      while {$net ne "NULL"} {
        set driver [eco_db_output_of_net $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set buffer [$inst getName]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set below [lmap term [eco_clock_sinks $net] {
          expr {[[[$term getInst] getMaster] isBlock] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : ""}
        }]
        if {"" in $below} break
        foreach pin_name $below {
          if {![dict exists $arrival_of $pin_name]} {
            dict set arrival_of $pin_name [get_property [get_pins $pin_name] arrival_max_rise]
          }
        }
        set input [eco_db_input $inst]
        if {[eco_tree_pad $buffer]} {
          set delay [expr {[eco_clock_arrival $driver] - [eco_clock_arrival $input]}]
          dict set candidates $buffer [list remove $inst $delay $below]
        } else {
          # a buffer that clocks only SRAMs but carries no delay is fed one
          # level up instead, beside the buffer that drives it, where that
          # net has room under the fanout limit
          # never onto the port's net or a trunk
          set upstream [eco_db_output_of_net [$input getNet]]
          if {$upstream ne "NULL" && [string match sg13g2_buf_* [[[$upstream getInst] getMaster] getName]] &&
              ![string match clkbuf_fork_* [[$upstream getInst] getName]] &&
              ![string match clkbuf_tap_* [[$upstream getInst] getName]]} {
            set parent [eco_db_input [$upstream getInst]]
            if {$parent ne "NULL" && [llength [[$parent getNet] getITerms]] <= $fanout} {
              set delay [expr {[eco_clock_arrival $upstream] - [eco_clock_arrival $parent]}]
              dict set candidates $buffer [list retap $inst $delay $below $parent]
            }
          }
        }
        set net [$input getNet]
      }
    }
    # greedy: the removal with the largest fall in the worst distance of
    # the ports below it, while that worst is over the limit
    while {[dict size $candidates]} {
      set best ""
      set best_gain 0.005
      dict for {buffer candidate} $candidates {
        lassign $candidate action inst delay below
        set before 0.0
        set after 0.0
        set early 0
        foreach pin_name $below {
          if {[dict get $arrival_of $pin_name] - $delay < $low} { set early 1 }
          if {![dict exists $ports $pin_name]} continue
          lassign [dict get $ports $pin_name] arrival earliest latest
          set before [expr {max($before, [eco_sram_port_worst $arrival $earliest $latest])}]
          set after [expr {max($after, [eco_sram_port_worst [eco_sram_shift $arrival $delay $share] $earliest $latest])}]
        }
        if {$early || $before <= $limit} continue
        if {$before - $after > $best_gain} {
          set best $buffer
          set best_gain [expr {$before - $after}]
        }
      }
      if {$best eq ""} break
      lassign [dict get $candidates $best] action inst delay below parent
      foreach pin_name $below {
        dict set arrival_of $pin_name [expr {[dict get $arrival_of $pin_name] - $delay}]
        if {![dict exists $ports $pin_name]} continue
        lassign [dict get $ports $pin_name] arrival earliest latest
        dict set ports $pin_name [list [eco_sram_shift $arrival $delay $share] $earliest $latest]
      }
      if {$action eq "remove"} {
        puts [format "sram clock: %s removed (%.3f ns), %d SRAM clock pins below it, worst distance down by %.3f ns" \
          $best $delay [llength $below] $best_gain]
        eco_remove_buffer $inst
      } else {
        puts [format "sram clock: %s fed one level up (%.3f ns), %d SRAM clock pins below it, worst distance down by %.3f ns" \
          $best $delay [llength $below] $best_gain]
        set input [eco_db_input $inst]
        set old_net [$input getNet]
        $input disconnect
        $input connect [$parent getNet]
        # a pad that fed only this buffer is left without a load, and goes
        if {[llength [$old_net getITerms]] == 1} {
          set idle [[eco_db_output_of_net $old_net] getInst]
          puts "sram clock: [$idle getName] drives nothing and goes"
          dict unset candidates [$idle getName]
          odb::dbInst_destroy $idle
          odb::dbNet_destroy $old_net
        }
      }
      # a move up the tree on a branch that has just changed no longer
      # holds: it is dropped
      dict for {buffer candidate} $candidates {
        if {[lindex $candidate 0] ne "retap"} continue
        foreach pin_name [lindex $candidate 3] {
          if {$pin_name in $below} {
            dict unset candidates $buffer
            break
          }
        }
      }
      dict unset candidates $best
      incr removed
    }
    dict for {pin_name port} $ports {
      lassign $port arrival earliest latest
      puts [format "sram clock: %s at %.3f to %.3f ns (estimated), capture registers %.3f-%.3f ns, worst %.3f ns" \
        $pin_name [lindex $arrival 1] [lindex $arrival 0] $earliest $latest [eco_sram_port_worst $arrival $earliest $latest]]
    }
  }
  puts "sram clock: $removed buffers removed or fed one level up"
}
