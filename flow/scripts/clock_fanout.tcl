# The tree builder's second clustering level can leave more cluster buffers
# under one subtree root than the kit's fanout limit allows (32 under the roots
# of four gated subtrees, run 09). Each such clock net gets its loads split by
# position into groups of at most the limit, each group behind a new buffer of
# the driver's master at the group's centre. That adds one buffer level to
# those subtrees only; the clock report and the trim that follow see it.
# Nets driven by a tree buffer (clkbuf_*) or by a clock gate are looked at.

proc clock_fanout_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [$term getAvgXY] ok x y
    if {!$ok} {
      lassign [[$term getInst] getLocation] x y
    }
    lappend loads [list $term $x $y]
  }
  return $loads
}

# recursive halving along the wider spread, until each group fits the limit
proc clock_fanout_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_fanout_groups [lrange $sorted 0 $half-1] $limit] \
    [clock_fanout_groups [lrange $sorted $half end] $limit]]
}

proc clock_fanout_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc split_clock_fanout {limit buffer_master gate_masters} {
  set block [ord::get_db_block]
  set added 0
  set split 0
  # new buffers may themselves exceed the limit when a net had more than
  # limit squared loads, so the pass repeats until none does
  for {set round 0} {$round < 4} {incr round} {
    set over {}
    foreach net [$block getNets] {
      set driver [clock_fanout_driver $net]
      if {$driver eq ""} continue
      set driver_master [[[$driver getInst] getMaster] getName]
      if {![string match clkbuf_* [[$driver getInst] getName]] && $driver_master ni $gate_masters} continue
      if {[llength [$net getITerms]] - 1 > $limit} {
        lappend over $net
      }
    }
    if {![llength $over]} break
    foreach net $over {
      # a gate's net gets the given buffer, a buffer's net more of its own kind
      set master [[[clock_fanout_driver $net] getInst] getMaster]
      if {[$master getName] in $gate_masters} {
        set master [[ord::get_db] findMaster $buffer_master]
      }
      set groups [clock_fanout_groups [clock_fanout_loads $net] $limit]
      incr split
      foreach group $groups {
        incr added
        set sum_x 0
        set sum_y 0
        foreach load $group {
          incr sum_x [lindex $load 1]
          incr sum_y [lindex $load 2]
        }
        set count [llength $group]
        set buffer [odb::dbInst_create $block $master "clkbuf_fanout_$added"]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block "clknet_fanout_$added"]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        foreach load $group {
          set term [lindex $load 0]
          $term disconnect
          $term connect $group_net
        }
      }
      puts [format "clock fanout: %s split into %d groups" [$net getName] [llength $groups]]
    }
  }
  if {$round == 4} {
    error "clock fanout: nets over the limit after four rounds"
  }
  puts "clock fanout: $split nets split, $added buffers added"
}

# A clock gate (sg13g2_slgcp_1, the kit's only one with a test enable) drives
# 1x. The tree builder roots each gated subtree at its sinks' centre, so the
# gate's output wire can run hundreds of microns: the transform unit's gate
# drove 0.132 pF at 0.836 ns of slew (run 12's first tree). Every clock gate
# whose output net spans more than the given length gets a buffer of the
# given master beside it, which then drives that net.
proc buffer_clock_gates {buffer_master gate_masters span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span <= $span_um} continue
    incr added
    set buffer [odb::dbInst_create $block $master "clkbuf_gate_$added"]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set gate_net [odb::dbNet_create $block "clknet_gate_$added"]
    $gate_net setSigType CLOCK
    $output disconnect
    $output connect $gate_net
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $net
    puts [format "clock gates: %s drives %s, %.0f um across, through %s" \
      [$inst getName] [$net getName] $span [$buffer getName]]
  }
  puts "clock gates: $added buffered"
}

# The global placer leaves a unit clock gate wherever its enable and clock
# pull it, since its output net (up to 1,573 sinks) weighs nothing there: the
# transform unit's gate stood in the spine, 560 um from its registers, and its
# 1x output then drove the wire to its subtree (0.132 pF, 0.836 ns of slew).
# Ahead of the tree each clock gate moves to the centre of its sinks, so that
# the strong tree above it carries the distance, and leaves any region group.
# The tree builder had done so for the fine gates of synthesis while the port
# drove its root directly, but not once the fork buffers stood between.
proc place_clock_gates {gate_masters} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} continue
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$net getITerms] {
      if {[$term getInst] eq $inst} continue
      lassign [[$term getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {!$count} {
      error "clock gates: [$inst getName] drives nothing"
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group removeInst $inst
    }
    puts [format "clock gates: %s moved from (%.1f, %.1f) to the centre of its %d sinks (%.1f, %.1f)" \
      [$inst getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] $count [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# A gate whose registers lie on both sides of the middle gets a second gate,
# so that each gate's subtree spans one column and its channel halves
# instead of the whole width: the polyphase subtree below its single gate
# took seven buffer levels and 0.9 ns. The copy shares the gate's clock,
# enable and test enable, and takes the sinks east of the given line. The
# fine gates of synthesis are split first, so that the unit gates' copies
# then find each fine gate's copy on its own side.
proc clone_clock_gates {gate_masters pattern match split_x span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set matched 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} continue
    if {[string match $pattern [$inst getName]] != $match} continue
    incr matched
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set east {}
    set xs {}
    foreach term [$net getITerms] {
      if {[$term getInst] eq $inst} continue
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      if {$x > $split_x} {
        lappend east $term
      }
    }
    if {![llength $xs]} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    if {$span <= $span_um || ![llength $east] || [llength $east] == [llength $xs]} continue
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_east"]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_east"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach term $east {
      $term disconnect
      $term connect $copy_net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "clock gates: %s spans %.0f um, its %d sinks east of %.1f um moved to %s" \
      [$inst getName] $span [llength $east] [expr {$split_x / double($dbu)}] [$copy getName]]
  }
  if {!$matched} {
    error "clock gates: no gate matches $pattern"
  }
  global_connect
}

# The clock pin stands over pair A, whose strip reaches the north edge, so no
# row lies under it and no layer below Metal5 crosses the strips. The port's
# net forks at once, over the strip on Metal5, to a buffer at the top of each
# column's inner edge, at equal distances from the pin. Each fork buffer
# drives its column's trunk down the inner edge, on which the column's unit
# gates hang, with a tap buffer for each band of rows that takes the other
# sinks on that side of the given line. A single buffer on the east column's
# top row fed the root in channel C round the strips' east ends, and every
# sink shared that detour (about 1,000 um, run 26).
proc clock_fork_point {port_box macros rows side} {
  set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set best ""
  foreach row $rows {
    set row_box [$row getBBox]
    if {$side eq "west" && [$row_box xMax] > $pin_x} continue
    if {$side eq "east" && [$row_box xMin] < $pin_x} continue
    set y [$row_box yMin]
    set x [expr {$side eq "west" ? [$row_box xMax] - 10000 : [$row_box xMin]}]
    set shadowed 0
    foreach macro $macros {
      if {$x >= [$macro xMin] && $x <= [$macro xMax] &&
          [$macro yMax] > min($y, $pin_y) && [$macro yMin] < max($y, $pin_y)} {
        set shadowed 1
        break
      }
    }
    if {$shadowed} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {$best eq ""} {
    error "clock fork: no row $side of the clock pin"
  }
  return $best
}

proc build_clock_trunks {port_name buffer_master split_x tap_pitch trunk_pattern} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set core [$block getCoreArea]
  set pitch [expr {round($tap_pitch * [$block getDbUnitsPerMicron])}]
  set net [$port getNet]
  set loads [clock_fanout_loads $net]
  set master [[ord::get_db] findMaster $buffer_master]
  set tap_nets {}
  foreach side {west east} {
    lassign [clock_fork_point $port_box $macros [$block getRows] $side] distance fork_x fork_y
    set fork [odb::dbInst_create $block $master clkbuf_fork_$side]
    set trunk [odb::dbNet_create $block clknet_trunk_$side]
    $trunk setSigType CLOCK
    [$fork findITerm A] connect $net
    [$fork findITerm X] connect $trunk
    $fork setLocation $fork_x $fork_y
    $fork setPlacementStatus PLACED
    puts [format "clock trunk: %s at (%.1f, %.1f), %.0f um from the pin" \
      [$fork getName] [expr {$fork_x / 1000.0}] [expr {$fork_y / 1000.0}] [expr {$distance / 1000.0}]]

    # unit gates hang from the trunk itself
    foreach load $loads {
      lassign $load term load_x load_y
      if {($side eq "west") != ($load_x < $split_x)} continue
      if {![string match $trunk_pattern [[$term getInst] getName]]} continue
      $term disconnect
      $term connect $trunk
      puts "clock trunk: [[$term getInst] getName] on clknet_trunk_$side"
    }

    # one tap in each band of rows down the inner edge, at the band's middle
    set band 0
    for {set top [$core yMax]} {$top > [$core yMin]} {set top [expr {$top - $pitch}]} {
      set bottom [expr {max($top - $pitch, [$core yMin])}]
      set members {}
      foreach load $loads {
        lassign $load term load_x load_y
        if {($side eq "west") != ($load_x < $split_x)} continue
        if {[string match $trunk_pattern [[$term getInst] getName]]} continue
        if {$load_y < $bottom || $load_y >= $top} {
          if {!($bottom == [$core yMin] && $load_y < $bottom) && !($top == [$core yMax] && $load_y >= $top)} continue
        }
        lappend members $term
      }
      incr band
      if {![llength $members]} continue
      set tap [odb::dbInst_create $block $master clkbuf_tap_${side}_$band]
      set tap_net [odb::dbNet_create $block clknet_tap_${side}_$band]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $trunk
      [$tap findITerm X] connect $tap_net
      $tap setLocation $fork_x [expr {($top + $bottom) / 2}]
      $tap setPlacementStatus PLACED
      foreach term $members {
        $term disconnect
        $term connect $tap_net
      }
      lappend tap_nets [$tap_net getName]
      puts [format "clock trunk: %s at (%.1f, %.1f) takes %d sinks" [$tap getName] \
        [expr {$fork_x / 1000.0}] [expr {($top + $bottom) / 2000.0}] [llength $members]]
    }
  }
  if {[llength [$net getITerms]] != 2} {
    error "clock trunk: [llength [$net getITerms]] loads left on the port's net"
  }
  global_connect
}

# a buffer's loads go to the net that drives it
proc remove_clock_buffer {inst} {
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

# The tree builder puts trees of its own on the port's net and on both
# trunks, with their roots between the sinks, which is over the strips or
# across the column. Their buffers are taken out, so that the port drives
# the fork buffers and each fork its trunk; the delay buffers that balance
# the trunk's loads stay in front of their loads.
proc strip_clock_trunks {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  foreach side {west east} {
    lappend nets [$block findNet clknet_trunk_$side]
  }
  set removed 0
  foreach net $nets {
    # buffers between the net and its own loads, delay buffers included
    set doomed {}
    set front [list $net]
    while {[llength $front]} {
      set next {}
      foreach front_net $front {
        foreach term [$front_net getITerms] {
          if {[$term isOutputSignal]} continue
          set inst [$term getInst]
          set name [$inst getName]
          if {![string match clkbuf_* $name] && ![string match delaybuf_* $name]} continue
          if {[string match clkbuf_fork_* $name] || [string match clkbuf_tap_* $name]} continue
          if {[string match clkbuf_* $name]} {
            lappend doomed $inst
          }
          lappend next [[$inst findITerm X] getNet]
        }
      }
      set front $next
    }
    foreach inst $doomed {
      remove_clock_buffer $inst
      incr removed
    }
  }
  puts "clock trunk: $removed tree buffers taken off the port's net and the trunks"
}

# The tree builder makes every buffer of the largest size it is given. A
# leaf drives one cluster of at most eight sinks within 60 um, which the
# smaller buffer carries within the slew limit, so leaves take that size.
# A small subtree's level buffers (clkbuf_<level>_*) and a tap with a
# single sink drive sink pins as well (408 in txfb and 571 in txfb_monitor,
# release 1.3), and those within the given span take the smaller size too.
# Wider ones keep the builder's size, since the placement estimate misses
# their detours: u_peak.b_q's leaf spans 383 um and read 0.089 ns there
# with sg13g2_buf_8 and 0.258 ns on the global routes.
proc size_clock_leaves {master gate_masters span_um} {
  set block [ord::get_db_block]
  set smaller [[ord::get_db] findMaster $master]
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_fork_* $name]} continue
    if {[$inst getMaster] eq $smaller} continue
    if {![string match clkbuf_leaf_* $name]} {
      if {![clock_drives_sinks_only $inst $gate_masters]} continue
      if {[clock_net_span [[$inst findITerm X] getNet]] > $span_um} continue
    }
    $inst swapMaster $smaller
    incr resized
  }
  puts "clock leaves: $resized resized to $master"
}

# half the perimeter of the box round a net's cells, in um
proc clock_net_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc clock_drives_sinks_only {inst gate_masters} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set loads 0
  foreach term [[$output getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[$master getName] in $gate_masters} {
      return 0
    }
    if {![$master isBlock] && [[$term getMTerm] getName] ni {CLK GATE_N}} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# the tree's shape after every edit: the port drives the two fork buffers,
# each trunk only taps, unit gates and the delay buffers ahead of them, and
# no clock net is over the fanout limit
proc check_clock_trunks {port_name gate_pattern limit gate_masters} {
  set block [ord::get_db_block]
  set loads [lsort [lmap term [[[$block findBTerm $port_name] getNet] getITerms] {[$term getInst] getName}]]
  if {$loads ne {clkbuf_fork_east clkbuf_fork_west}} {
    error "clock trunk: the port's net drives $loads"
  }
  foreach side {west east} {
    set front [list [$block findNet clknet_trunk_$side]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach term [$net getITerms] {
          if {[$term isOutputSignal]} continue
          set name [[$term getInst] getName]
          if {[string match delaybuf_* $name]} {
            lappend next [[[$term getInst] findITerm X] getNet]
          } elseif {![string match clkbuf_tap_${side}_* $name] && ![string match $gate_pattern $name]} {
            error "clock trunk: [$net getName] drives $name"
          }
        }
      }
      set front $next
    }
  }
  foreach net [$block getNets] {
    set driver [clock_fanout_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]] &&
        [[$inst getMaster] getName] ni $gate_masters} continue
    if {[llength [$net getITerms]] - 1 > $limit} {
      error "clock trunk: [$net getName] drives [expr {[llength [$net getITerms]] - 1}] loads"
    }
  }
  puts "clock trunk: the port drives both forks, the trunks only taps and unit gates"
}

# The tree builder balances a shallow unit gate with delay buffers ahead of
# it, on the ungated clock, which then toggle in idle. Each such chain moves
# behind its gate, as the same number of buffers between the gate and its
# subtree.
proc move_gate_delays {pattern} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while 1 {
      set driver [clock_fanout_driver $net]
      if {$driver eq "" || ![string match delaybuf_* [[$driver getInst] getName]]} break
      if {[llength [$net getITerms]] != 2} break
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $chain]} continue
    set master [[lindex $chain 0] getMaster]
    foreach buffer $chain {
      remove_clock_buffer $buffer
    }
    set output [$inst findITerm GCLK]
    lassign [$inst getLocation] x y
    foreach buffer $chain {
      incr moved
      set below [$output getNet]
      set buffer [odb::dbInst_create $block $master "delaybuf_gate_$moved"]
      set buffer_net [odb::dbNet_create $block "clknet_gate_delay_$moved"]
      $buffer_net setSigType CLOCK
      $output disconnect
      $output connect $buffer_net
      [$buffer findITerm A] connect $buffer_net
      [$buffer findITerm X] connect $below
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts "clock gates: [llength $chain] delay buffers moved behind [$inst getName]"
  }
  global_connect
  puts "clock gates: $moved delay buffers behind unit gates"
}

