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
