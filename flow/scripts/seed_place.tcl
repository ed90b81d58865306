# Seeds a revision's global placement from another revision's, so that the
# cells that both share start where they stood there.
#
# write_seed_positions FILE: writes "name x y" of every placed flop
# seed_placement FILE ?NEIGHBOURS?: places the flops named in FILE at their
#   positions; with NEIGHBOURS (the default) also every other standard cell at the mean of its placed neighbours (nets of at
#   most seed_max_fanout pins, a few passes), and what is still left (a
#   region's own cells) at its region's centre or the core's centre, and
#   without it leaves the other cells to the placer
#
# Only flops are matched: synthesis keeps their names from the RTL, while the
# names of its gates are numbers that a different netlist gives to different
# gates.

set seed_max_fanout 32
set seed_passes 6

proc write_seed_positions {file} {
  set out [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    puts $out "[$inst getName] $x $y"
    incr count
  }
  close $out
  puts "seed: $count flop positions written to $file"
}

proc seed_placement {file {neighbours 1}} {
  global seed_max_fanout seed_passes
  if {!$neighbours} {
    set seed_passes 0
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set positions [dict create]
  set in [open $file r]
  while {[gets $in line] >= 0} {
    # names hold backslashes, so the line is split, not read as a list
    set fields [split $line " "]
    if {[llength $fields] != 3} {
      error "seed: unparsed line in $file: $line"
    }
    dict set positions [lindex $fields 0] [lrange $fields 1 2]
  }
  close $in
  if {[dict size $positions] == 0} {
    error "seed: no positions in $file"
  }

  set placed [dict create]
  set free {}
  set flops 0
  set matched 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[$master isSequential]} {
      incr flops
      set name [$inst getName]
      if {[dict exists $positions $name]} {
        dict set placed $inst [dict get $positions $name]
        incr matched
        continue
      }
    }
    lappend free $inst
  }

  # the rest, from their neighbours, pass by pass
  for {set pass 0} {$pass < $seed_passes && [llength $free]} {incr pass} {
    set next {}
    set found {}
    foreach inst $free {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > $seed_max_fanout} continue
        foreach pin $pins {
          set other [$pin getInst]
          if {$other eq $inst || ![dict exists $placed $other]} continue
          lassign [dict get $placed $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        lappend found $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      } else {
        lappend next $inst
      }
    }
    foreach {inst xy} $found {
      dict set placed $inst $xy
    }
    set free $next
  }

  # what has no placed neighbour goes to its region's centre, or the core's,
  # unless the placer is to place it
  set centred 0
  if {!$neighbours} {
    set free {}
  }
  foreach inst $free {
    set box $core
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set box [lindex [[$group getRegion] getBoundaries] 0]
    }
    dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr centred
  }

  # a cell of a region starts inside it
  set clamped 0
  dict for {inst xy} $placed {
    lassign $xy x y
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set cx [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
      set cy [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
      if {$cx != $x || $cy != $y} {
        incr clamped
        set x $cx
        set y $cy
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "seed: $matched of $flops flops at their seed positions, [expr {[dict size $placed] - $matched - $centred}] cells from their neighbours, $centred at a centre, $clamped moved into their region"
}
