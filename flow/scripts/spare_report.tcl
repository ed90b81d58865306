read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit 150.0
set free_load_floor 2
set fanout_limit 8
set failures 0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
  if {$net eq "NULL"} { return 0 }
  set loads [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { incr loads }
  }
  return $loads
}

# every net that carries the source's value through buffers and delay cells,
# with its driver
proc copies {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { lappend found [list $net [$term getInst]] }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} {
          lappend found [list NULL $inst]
        } else {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc worst_reach {cells spares} {
  set worst 0
  set worst_cell ""
  foreach {name x y} $cells {
    set best -1
    foreach {sx sy} $spares {
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best < 0 || $distance < $best} { set best $distance }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell [list $name $x $y]
    }
  }
  return [list $worst $worst_cell]
}

# spares by kind, and the cells that they must reach
set kinds [dict create]
set clusters [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {^spare_(.+)_([a-z]+)([0-9]*)$} $name -> cluster kind number]} {
    dict lappend kinds "$kind [$master getName]" {*}[centre $inst]
    dict lappend clusters $cluster $inst
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  lappend cells $name {*}[centre $inst]
}
if {![dict size $kinds]} {
  puts "spare report: no spare cell in $::env(CHECK_ODB)"
  exit 1
}

puts "spare report: $::env(CHECK_ODB), [dict size $clusters] clusters, [expr {[llength $cells] / 3}] standard cells"
puts ""
puts [format "%-8s %-22s %6s %10s  %s" kind master count "reach um" "farthest cell"]
foreach key [lsort [dict keys $kinds]] {
  lassign $key kind master
  set positions [dict get $kinds $key]
  lassign [worst_reach $cells $positions] worst farthest
  lassign $farthest cell x y
  set cell [format "%s at %.1f %.1f" $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set worst [expr {$worst / double($dbu)}]
  set status ""
  if {$worst > $reach_limit} {
    set status " over $reach_limit"
    incr failures
  }
  puts [format "%-8s %-22s %6d %10.1f  %s%s" $kind $master [expr {[llength $positions] / 2}] $worst $cell $status]
}

# the cluster's own copies of the core reset and the scan enable, or else
# the nearest, and their room
set scan_port [$block findBTerm scan_enable]
set sources [list reset [$block findNet core_rst_n] scan [$scan_port getNet]]
puts ""
puts [format "%-8s %-32s %5s %-32s %5s" cluster "reset copy" free "scan-enable copy" free]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  set x 0
  set y 0
  foreach inst $members {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx / double([llength $members])}]
    set y [expr {$y + $cy / double([llength $members])}]
  }
  set line [format "%-8s" $cluster]
  foreach {use source} $sources {
    if {$source eq "NULL"} {
      puts "spare report: no $use net"
      exit 1
    }
    set best ""
    set best_distance 0
    foreach item [copies $source] {
      lassign $item net driver
      lassign [centre $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {[string match spare_${cluster}_*copy [$driver getName]]} { set distance -1 }
      if {$best eq "" || $distance < $best_distance} {
        set best $item
        set best_distance $distance
      }
    }
    set free [expr {$fanout_limit - [load_count [lindex $best 0]]}]
    set mark ""
    if {$free < $free_load_floor} {
      set mark "*"
      incr failures
    }
    append line [format " %-32s %4d%s" [[lindex $best 1] getName] $free $mark]
  }
  puts $line
}

puts ""
puts "spare report: limits reach $reach_limit um, $free_load_floor free loads a copy, $failures failures"
if {$failures} { exit 1 }
