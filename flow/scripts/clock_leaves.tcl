source flow/scripts/clock_fanout.tcl
source flow/scripts/sram_capture.tcl

proc clock_tree_driver {net gate_masters} {
  set driver [clock_fanout_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match delaybuf_* $name] ||
      [[$inst getMaster] getName] in $gate_masters} {
    return $driver
  }
  return ""
}

proc clock_register_pin {term gate_masters} {
  set master [[$term getInst] getMaster]
  if {[$master isBlock] || [$master getName] in $gate_masters} {
    return 0
  }
  return [expr {[[$term getMTerm] getName] in {CLK GATE_N}}]
}

proc clock_new_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Each SRAM clock pin gets a buffer of its own beside the pin, on the side
# of the macro where the pin lies. The tree builder hangs the SRAMs on
# shared branches with long wires: three banks of txfb_monitor shared one
# leaf over 0.316 pF (run 33), and the ECO's split of it later moved their
# pins by 0.3 ns.
proc sram_clock_buffers {buffer_master gate_masters} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
      if {![string match *CLK [[$term getMTerm] getName]]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [clock_tree_driver $net $gate_masters] eq ""} continue
      lassign [$term getAvgXY] ok x y
      if {!$ok} {
        error "sram clock: [$inst getName]/[[$term getMTerm] getName] has no shape"
      }
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 4000}]
      } else {
        set y [expr {[$box yMax] + 1000}]
      }
      incr added
      set buffer [clock_new_buffer $master "clkbuf_sram_$added" $x $y $net]
      $term disconnect
      $term connect [[$buffer findITerm X] getNet]
      puts [format "sram clock: %s/%s on its own buffer %s at (%.1f, %.1f)" [$inst getName] \
        [[$term getMTerm] getName] [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  puts "sram clock: $added buffers beside SRAM clock pins"
}

# A leaf that also drives buffers or gates can't be padded without
# delaying their subtrees as well, and txfb's earliest sinks hung from such
# leaves (1.687 ns against the latest at 2.385 ns, run 33). Its register
# pins move behind a buffer of their own, which then is a leaf like any
# other.
proc isolate_mixed_leaves {buffer_master gate_masters} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  foreach net [$block getNets] {
    if {[clock_tree_driver $net $gate_masters] eq ""} continue
    set registers {}
    set others 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      if {[clock_register_pin $term $gate_masters]} {
        lappend registers $term
      } else {
        incr others
      }
    }
    if {![llength $registers] || !$others} continue
    set sum_x 0
    set sum_y 0
    foreach term $registers {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $registers]
    incr added
    set buffer [clock_new_buffer $master "clkbuf_leaf_split_$added" \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
    foreach term $registers {
      $term disconnect
      $term connect [[$buffer findITerm X] getNet]
    }
    puts [format "clock leaves: %s drove %d registers beside %d buffers or gates, now %s" \
      [$net getName] $count $others [$buffer getName]]
  }
  puts "clock leaves: $added mixed leaves split"
}

proc clock_pad_input {input master name_prefix count} {
  set block [ord::get_db_block]
  lassign [[$input getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    incr ::clock_tree_pads
    set upstream [$input getNet]
    set pad [clock_new_buffer $master "${name_prefix}_$::clock_tree_pads" $x $y $upstream]
    $input disconnect
    $input connect [[$pad findITerm X] getNet]
  }
}

# a buffer left without loads goes, and so on up the branch
proc clock_drop_idle_buffers {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [clock_fanout_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} break
    set input [$inst findITerm A]
    set upstream [$input getNet]
    puts "sram capture: [$inst getName] drives nothing and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} break
    set net $upstream
  }
}

proc clock_sta_pin {term} {
  return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# the gate above each clock net, or "free" for the ungated clock, walked
# down from the gates' outputs and the trunks' taps through buffers
proc clock_domains {gate_masters} {
  set block [ord::get_db_block]
  set domain_of [dict create]
  set front {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] in $gate_masters} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} { lappend front [list $net $name] }
    } elseif {[string match clkbuf_tap_* $name]} {
      lappend front [list [[$inst findITerm X] getNet] free]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net domain
      if {[dict exists $domain_of [$net getName]]} continue
      dict set domain_of [$net getName] $domain
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend next [list [$output getNet] $domain] }
      }
    }
    set front $next
  }
  return $domain_of
}

# the channel in front of an SRAM's pin edge, between it and the macro that
# faces it, widened by the given margin along the strip
proc sram_channel {sram margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$sram getBBox]
  set own [[$sram findITerm A_CLK] getAvgXY]
  set pin_y [lindex $own 2]
  set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
  set core [$block getCoreArea]
  set far [expr {$below ? [$core yMin] : [$core yMax]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq $sram} continue
    set other [$inst getBBox]
    if {[$other xMax] < [$box xMin] || [$other xMin] > [$box xMax]} continue
    if {$below && [$other yMax] <= [$box yMin]} {
      set far [expr {max($far, [$other yMax])}]
    } elseif {!$below && [$other yMin] >= [$box yMax]} {
      set far [expr {min($far, [$other yMin])}]
    }
  }
  set widen [expr {round($margin * $dbu)}]
  set y_low [expr {$below ? $far : [$box yMax]}]
  set y_high [expr {$below ? [$box yMin] : $far}]
  return [list [expr {[$box xMin] - $widen}] $y_low [expr {[$box xMax] + $widen}] $y_high]
}

proc clock_in_box {inst box} {
  lassign [$inst getLocation] x y
  lassign $box x_low y_low x_high y_high
  return [expr {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high}]
}

# A net that takes an SRAM's own buffer gets back the driver's size from
# before the tree's sizing, since the own buffer's wire runs to the pin
# edge: a chain of delay buffers at sg13g2_buf_8 that fed the tone map's
# took u_stream.xl_valid_reg 0.1 ns past the latest sink (trial on
# release 1.3's placement).
set ::clock_sized [dict create]
proc clock_restore_size {net} {
  set driver [clock_fanout_driver $net]
  if {$driver eq ""} return
  set inst [$driver getInst]
  if {![dict exists $::clock_sized [$inst getName]]} return
  set master [[ord::get_db] findMaster [dict get $::clock_sized [$inst getName]]]
  dict unset ::clock_sized [$inst getName]
  clock_swap_master $inst $master
  puts "sram feed: [$inst getName] back to [$master getName]"
}

# An SRAM's own buffer takes its clock from a net in its own channel and
# gate domain that drives only buffers, with room under the fanout limit
# and the arrival nearest the target. The tree builder had fed the SRAMs
# of a pair or a column from one net across the strips: in txfb that net
# fed coef0, coef1 and tail0 from channel C to D, and grew from 101 fF on
# the placement estimate to 271 fF on the global routes, with tail0's pin
# 0.37 ns later (trial on run 33's placement).
proc sram_channel_feed {own target channel domain_of fanout gate_masters} {
  set input [$own findITerm A]
  set old_net [$input getNet]
  if {$old_net eq "NULL"} {
    error "sram feed: [$own getName] has no input net"
  }
  if {![dict exists $domain_of [$old_net getName]]} {
    error "sram feed: [$own getName] is fed from [$old_net getName], outside the tree"
  }
  set domain [dict get $domain_of [$old_net getName]]
  set delay [expr {[get_property [clock_sta_pin [$own findITerm X]] arrival_max_rise] - \
    [get_property [clock_sta_pin $input] arrival_max_rise]}]
  set best ""
  set best_error 1e9
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {![dict exists $domain_of [$net getName]] || [dict get $domain_of [$net getName]] ne $domain} continue
    set driver [clock_fanout_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clkbuf_tap_* $name] || [string match clkbuf_fork_* $name]} continue
    if {![clock_in_box $inst $channel]} continue
    set loads 0
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      incr loads
      if {[clock_register_pin $term $gate_masters] || [[[$term getInst] getMaster] isBlock]} {
        set leaf 1
      }
    }
    if {$leaf || ($net ne $old_net && $loads >= $fanout)} continue
    set arrival [get_property [clock_sta_pin $driver] arrival_max_rise]
    set error [expr {abs($arrival + $delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "" || $best eq $old_net} {
    return 0
  }
  $input disconnect
  $input connect $best
  clock_restore_size $best
  clock_drop_idle_buffers $old_net
  puts [format "sram feed: %s now on %s beside %s, %.3f ns from its target" [$own getName] \
    [$best getName] [[[clock_fanout_driver $best] getInst] getName] $best_error]
  return 1
}

proc clock_no_derates {body} {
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

proc sram_ports {} {
  set ports {}
  foreach sram [get_cells -filter "is_memory == 1"] {
    set name [get_full_name $sram]
    foreach port {A B} {
      set clock_pin [get_pins -quiet $name/${port}_CLK]
      set outputs [sram_read_outputs $name $port]
      if {![llength $clock_pin] || ![llength $outputs]} continue
      set captures [lmap cell [capture_registers $outputs] {get_pins [get_full_name $cell]/CLK}]
      if {[llength $captures]} {
        dict set ports [get_full_name $clock_pin] $captures
      }
    }
  }
  return $ports
}

proc clock_arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# The registers that capture one SRAM's read data sit on leaves of
# different depths: coef0's spread over 0.66 ns in txfb (run 33), so that
# no SRAM pin could lie within 0.25 ns of all of them. Leaves of capture
# registers more than the window before the latest one are padded up to
# it, and then each SRAM's own buffer is fed from the net whose arrival
# puts the pin in the middle of its capture registers, stepping up the
# tree or adding pads. Arrivals are read without derates, as the clock
# report reads them.
proc align_sram_capture {window lead tolerance step pad_master fanout gate_masters channel_margin {passes 6}} {
  set master [[ord::get_db] findMaster $pad_master]
  set ports [sram_ports]
  set ::clock_tree_pads 0

  # capture leaves into one window
  clock_no_derates {
    set counts [dict create]
    dict for {clock_pin captures} $ports {
      set latest [tcl::mathfunc::max {*}[clock_arrivals $captures]]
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
        if {[lsearch -exact -not [lmap term $sinks {clock_register_pin $term $gate_masters}] 1] >= 0} continue
        set leaf_latest [tcl::mathfunc::max {*}[lmap term $sinks {
          get_property [clock_sta_pin $term] arrival_max_rise}]]
        set leaf_earliest [tcl::mathfunc::min {*}[lmap term $sinks {
          get_property [clock_sta_pin $term] arrival_max_rise}]]
        if {$leaf_earliest >= $latest - $window} continue
        set count [expr {int(($latest - $leaf_latest) / $step)}]
        if {$count < 1} continue
        if {![dict exists $counts $leaf] || [dict get $counts $leaf] < $count} {
          dict set counts $leaf $count
        }
      }
    }
  }
  dict for {leaf count} $counts {
    clock_pad_input [$leaf findITerm A] $master clkbuf_capture_pad $count
  }
  puts "sram capture: [dict size $counts] capture leaves padded with $::clock_tree_pads buffers"
  estimate_parasitics -placement

  # each SRAM's own buffer onto a feed in its channel, write-only ports
  # beside their read port's
  set domain_of [clock_domains $gate_masters]
  set fed 0
  set channels [dict create]
  clock_no_derates {
    dict for {clock_pin captures} $ports {
      set pin [get_pins $clock_pin]
      set term [sta::sta_to_db_pin $pin]
      set sram [$term getInst]
      set channel [sram_channel $sram $channel_margin]
      dict set channels [$sram getName] $channel
      set target [expr {[tcl::mathfunc::max {*}[clock_arrivals $captures]] - $lead}]
      set own [[clock_fanout_driver [$term getNet]] getInst]
      incr fed [sram_channel_feed $own $target $channel $domain_of $fanout $gate_masters]
    }
  }
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock] || ![dict exists $channels [$sram getName]]} continue
    set read_feed [[[clock_fanout_driver [[$sram findITerm A_CLK] getNet]] getInst] findITerm A]
    foreach term [$sram getITerms] {
      if {![string match *CLK [[$term getMTerm] getName]] || [[$term getMTerm] getName] eq "A_CLK"} continue
      if {[$term getNet] eq "NULL"} continue
      set driver [clock_fanout_driver [$term getNet]]
      if {$driver eq "" || ![string match clkbuf_sram_* [[$driver getInst] getName]]} continue
      set own [$driver getInst]
      set input [$own findITerm A]
      set old_net [$input getNet]
      if {$old_net eq [$read_feed getNet] || [llength [[$read_feed getNet] getITerms]] > $fanout} continue
      $input disconnect
      $input connect [$read_feed getNet]
      clock_restore_size [$read_feed getNet]
      clock_drop_idle_buffers $old_net
      incr fed
      puts "sram feed: [$own getName] beside its read port's own buffer"
    }
  }
  puts "sram feed: $fed own buffers moved"
  global_connect
  estimate_parasitics -placement

  # each SRAM pin to the given lead ahead of its latest capture register,
  # one step a pass and timed again after each, since a pad ahead of an
  # own buffer read from 0.09 to 0.21 ns on the estimate; an early SRAM
  # clock gives its read paths, which bind, more time and its inputs more
  # hold, and the middle of the window cost 229 hold misses at the banks'
  # data pins at global route (trial on run 33's placement)
  set moved 0
  set padded 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set edits 0
    clock_no_derates {
      dict for {clock_pin captures} $ports {
        set arrivals [clock_arrivals $captures]
        set middle [expr {[tcl::mathfunc::max {*}$arrivals] - $lead}]
        set pin [get_pins $clock_pin]
        set arrival [get_property $pin arrival_max_rise]
        set own [clock_fanout_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$own eq "" || ![string match clkbuf_sram_* [[$own getInst] getName]]} {
          error "sram capture: $clock_pin has no buffer of its own"
        }
        set input [[$own getInst] findITerm A]
        set feed [clock_fanout_driver [$input getNet]]
        if {$arrival > $middle + $tolerance} {
          if {$feed ne "" && [string match clkbuf_sram_pad_* [[$feed getInst] getName]]} {
            # a pad of its own goes first
            puts [format "sram capture: %s at %.3f ns against %.3f ns, %s goes" $clock_pin $arrival $middle \
              [[$feed getInst] getName]]
            remove_clock_buffer [$feed getInst]
            incr padded -1
            incr edits
            continue
          }
          # or the own buffer is fed one level up
          if {$feed eq ""} continue
          set feed_inst [$feed getInst]
          set feed_name [$feed_inst getName]
          if {[[$feed_inst getMaster] getName] in $gate_masters || [string match clkbuf_fork_* $feed_name] ||
              [string match clkbuf_tap_* $feed_name]} continue
          set parent [$feed_inst findITerm A]
          if {$parent eq "NULL" || [$parent getNet] eq "NULL"} continue
          set parent_net [$parent getNet]
          if {[llength [$parent_net getITerms]] > $fanout} continue
          set parent_driver [clock_fanout_driver $parent_net]
          if {$parent_driver eq "" || [string match clkbuf_tap_* [[$parent_driver getInst] getName]] ||
              [string match clkbuf_fork_* [[$parent_driver getInst] getName]]} continue
          set sram [[sta::sta_to_db_pin $pin] getInst]
          if {![clock_in_box [$parent_driver getInst] [dict get $channels [$sram getName]]]} continue
          set saved [expr {[get_property [clock_sta_pin $feed] arrival_max_rise] - \
            [get_property [clock_sta_pin $parent] arrival_max_rise]}]
          if {abs($arrival - $saved - $middle) >= abs($arrival - $middle)} continue
          set old_net [$input getNet]
          $input disconnect
          $input connect $parent_net
          clock_restore_size $parent_net
          clock_drop_idle_buffers $old_net
          incr moved
          incr edits
          puts [format "sram capture: %s at %.3f ns against %.3f ns, fed beside %s" $clock_pin $arrival $middle $feed_name]
        } elseif {$arrival < $middle - $tolerance} {
          puts [format "sram capture: %s at %.3f ns against %.3f ns, one pad" $clock_pin $arrival $middle]
          clock_pad_input $input $master clkbuf_sram_pad 1
          incr padded
          incr edits
        }
      }
    }
    if {!$edits} break
    global_connect
    estimate_parasitics -placement
  }

  # the estimate after the edits
  set worst 0.0
  clock_no_derates {
    dict for {clock_pin captures} $ports {
      set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
      set arrivals [clock_arrivals $captures]
      set distance [expr {max($arrival - [tcl::mathfunc::min {*}$arrivals], [tcl::mathfunc::max {*}$arrivals] - $arrival)}]
      set worst [expr {max($worst, $distance)}]
      puts [format "sram capture: %s at %.3f ns, capture registers %.3f to %.3f ns, worst %.3f ns" $clock_pin \
        $arrival [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $distance]
    }
  }
  puts [format "sram capture: %d own buffers fed higher, %d pads, worst %.3f ns (estimated)" $moved $padded $worst]
}

# The ECO split three leaves in txfb and two in txfb_monitor whose pins were
# over 0.20 ns of slew once routed (run 33), and each split moved their
# sinks. Leaves whose pins read over the given slew on the placement
# estimate take the larger buffer here instead.
proc size_slow_leaves {slew master gate_masters} {
  set larger [[ord::get_db] findMaster $master]
  set resized {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $slew} continue
    set driver [clock_tree_driver [[sta::sta_to_db_pin $pin] getNet] $gate_masters]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $gate_masters || [$inst getMaster] eq $larger} continue
    $inst swapMaster $larger
    lappend resized [$inst getName]
  }
  puts "clock leaves: [llength $resized] leaves over $slew ns of slew resized to $master: $resized"
}

# sink pins below a clock net, through buffers and gates
proc clock_subtree_sinks {net gate_masters} {
  set sinks {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach front_net $front {
      foreach term [$front_net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          set output [$inst findITerm X]
        } elseif {$master in $gate_masters} {
          set output [$inst findITerm GCLK]
        } else {
          lappend sinks $term
          continue
        }
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# levels above the leaves: 0 for a buffer that drives no buffer or gate
proc clock_buffer_height {inst gate_masters heights} {
  upvar 1 $heights height_of
  if {[info exists height_of($inst)]} {
    return $height_of($inst)
  }
  set height 0
  set net [[$inst findITerm X] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set load [$term getInst]
    set master [[$load getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set height [expr {max($height, [clock_buffer_height $load $gate_masters height_of] + 1)}]
    } elseif {$master in $gate_masters} {
      set below [[$load findITerm GCLK] getNet]
      foreach gate_term [$below getITerms] {
        if {[$gate_term isOutputSignal] || ![string match sg13g2_buf_* [[[$gate_term getInst] getMaster] getName]]} continue
        set height [expr {max($height, [clock_buffer_height [$gate_term getInst] $gate_masters height_of] + 2)}]
      }
    }
  }
  set height_of($inst) $height
  return $height
}

# the clock's falling edge arrives half a period later, so arrivals are
# read on the rising edge alone
proc clock_pin_worst {pins property} {
  set edges [expr {$property eq "arrival" ? "rise" : "rise fall"}]
  set worst -1e9
  foreach pin $pins {
    foreach edge $edges {
      set worst [expr {max($worst, [get_property $pin ${property}_max_$edge])}]
    }
  }
  return $worst
}

# a swap drops the estimated parasitics of the net on the cell's input, so
# both of its nets are estimated again
proc clock_swap_master {inst master} {
  $inst swapMaster $master
  foreach name {A X} {
    est::estimate_parasitic_net [get_nets -of_objects [clock_sta_pin [$inst findITerm $name]]]
  }
}

proc clock_later {pins limits} {
  foreach pin $pins limit $limits {
    if {[get_property $pin arrival_max_rise] > $limit + 0.001} {
      return 1
    }
  }
  return 0
}

# The tree builder gives every buffer the largest size in its list,
# whatever it drives: most upper-level buffers drove one to four buffers at
# 0.06 ns of slew (release 1.3). From the leaves up, each tree buffer steps
# down the given masters while the slew at its loads stays within the
# tree's limit (a leaf's within the tighter one), no sink below reads more
# slew than the leaf limit or than it did, and no sink below comes later
# than it was or than the latest sink of its clock less the margin. The
# latest branch therefore keeps its sizes, and an early branch takes some
# of the delay that its pads would have added. A buffer above part of an
# SRAM's pins and capture registers keeps its size, as does a leaf that
# drives an SRAM or spans more than the given span.
proc size_tree_buffers {masters tree_slew leaf_slew leaf_size_slew leaf_span margin gate_masters} {
  set block [ord::get_db_block]
  set ceiling_of [dict create]
  foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} continue
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    foreach pin $pins {
      dict set ceiling_of [sta::sta_to_db_pin $pin] [expr {$latest - $margin}]
    }
  }

  # each SRAM's clock pins and capture registers, whose window and feeds
  # are set later on the tree as it stands; a buffer above some of them but
  # not all would move them apart
  set group_of [dict create]
  set group_size [dict create]
  foreach sram [get_cells -filter "is_memory == 1"] {
    set name [get_full_name $sram]
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        dict set group_of [sta::sta_to_db_pin $pin] $name
      }
    }
  }
  dict for {clock_pin captures} [sram_ports] {
    set name [get_full_name [get_cells -of_objects [get_pins $clock_pin]]]
    foreach pin $captures {
      dict set group_of [sta::sta_to_db_pin $pin] $name
    }
  }
  dict for {term name} $group_of {
    dict incr group_size $name
  }

  # tree buffers, leaves first
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} continue
    if {[[$inst getMaster] getName] ni $masters || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    set loads [lmap term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set term
    }]
    set buffers_only 1
    foreach term $loads {
      set master [[$term getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && [$master getName] ni $gate_masters} {
        set buffers_only 0
        break
      }
    }
    if {$buffers_only} {
      set limit $tree_slew
    } elseif {[clock_drives_sinks_only $inst $gate_masters] && [clock_net_span $net] <= $leaf_span &&
              ![llength [lsearch -all -inline [lmap term $loads {[[$term getInst] getMaster] isBlock}] 1]]} {
      set limit $leaf_size_slew
    } else {
      continue
    }
    lappend candidates [list $inst [clock_buffer_height $inst $gate_masters heights] $loads $limit]
  }

  set saved 0.0
  set resized 0
  set counts [dict create]
  set stops [dict create]
  foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate inst height loads load_slew
    set original [$inst getMaster]
    set load_pins [lmap term $loads {clock_sta_pin $term}]
    set sinks {}
    set found [dict create]
    foreach term [clock_subtree_sinks [[$inst findITerm X] getNet] $gate_masters] {
      if {[dict exists $group_of $term]} {
        dict incr found [dict get $group_of $term]
      }
      if {[dict exists $ceiling_of $term]} {
        lappend sinks $term
      }
    }
    set split 0
    dict for {name count} [expr {$height ? $found : {}}] {
      if {$count < [dict get $group_size $name]} {
        set split 1
      }
    }
    if {$split} {
      dict incr stops "part of an SRAM's capture registers below"
      continue
    }
    if {![llength $sinks]} continue
    set sink_pins [lmap term $sinks {clock_sta_pin $term}]
    set limits [lmap term $sinks pin $sink_pins {
      expr {max([dict get $ceiling_of $term], [get_property $pin arrival_max_rise])}
    }]
    set sink_slew [expr {max($leaf_slew, [clock_pin_worst $sink_pins slew])}]

    set kept $original
    foreach name [lrange $masters [expr {[lsearch -exact $masters [$original getName]] + 1}] end] {
      clock_swap_master $inst [[ord::get_db] findMaster $name]
      set stop ""
      if {[clock_pin_worst $load_pins slew] > $load_slew} {
        set stop "slew at its loads"
      } elseif {[clock_pin_worst $sink_pins slew] > $sink_slew} {
        set stop "slew at its sinks"
      } elseif {[clock_later $sink_pins $limits]} {
        set stop "arrival"
      }
      if {$stop ne ""} {
        dict incr stops $stop
        break
      }
      set kept [$inst getMaster]
    }
    if {[$inst getMaster] ne $kept} {
      clock_swap_master $inst $kept
    }
    if {$kept eq $original} continue
    dict set ::clock_sized [$inst getName] [$original getName]
    incr resized
    dict incr counts [$kept getName]
    set saved [expr {$saved + double([$original getWidth] * [$original getHeight] - \
      [$kept getWidth] * [$kept getHeight]) / [$block getDbUnitsPerMicron] ** 2}]
  }
  estimate_parasitics -placement
  dict for {name count} $counts {
    puts "clock sizing: $count tree buffers down to $name"
  }
  dict for {stop count} $stops {
    puts "clock sizing: $count kept a size for $stop"
  }
  puts [format "clock sizing: %d of %d tree buffers resized, %.0f um2 less" \
    $resized [llength $candidates] $saved]
}
