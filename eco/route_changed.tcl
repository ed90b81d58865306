source $::env(DESIGN_DIR)/setup.tcl
set_thread_count $threads
set eco_out $::env(ECO_OUT)

# The scratch session reads the DEF. Read from the database, with the held
# nets' guides cleared, the detailed router crashed (signal 11) once it had
# routed.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $build/${eco_out}_placed.def
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_signal_layer-$top_signal_layer
source flow/scripts/routing_layers.tcl

# the changed nets, and the held nets that an earlier session released; a
# released net is routed anew, since its frozen wires are what stood in the
# way
set changed [dict create]
foreach list [list $build/reports/${eco_out}_nets.txt $build/reports/${eco_out}_released.txt] {
  if {![file exists $list]} continue
  set file [open $list]
  foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
    if {[string match *_released.txt $list]} {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  close $file
}

# Every other net is held: it turns special, with its wires as special
# wires, which both routers leave alone and route around. A wire of type
# FIXED or a dont_touch net is ripped up like any other.
# The detailed router extends a special wire's rectangle at both ends along
# its longer side by half its width, so each segment is written that much
# shorter. A square is written as two rectangles one unit lower than it,
# at its top and at its bottom, so that both extend sideways.
set block [ord::get_db_block]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]]} {
    dict unset changed [$net getName]
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set point [$path_shape cget -point]
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          set layer [$shape getTechLayer]
          lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
          set width [expr {min($x2 - $x1, $y2 - $y1)}]
          set end [expr {$width / 2}]
          if {$x2 - $x1 > $y2 - $y1} {
            odb::dbSBox_create $special $layer [expr {$x1 + $end}] $y1 [expr {$x2 - $end}] $y2 NONE
          } elseif {$y2 - $y1 > $x2 - $x1} {
            odb::dbSBox_create $special $layer $x1 [expr {$y1 + $end}] $x2 [expr {$y2 - $end}] NONE
          } else {
            set end [expr {($width - 1) / 2}]
            odb::dbSBox_create $special $layer [expr {$x1 + $end}] $y1 [expr {$x2 - $end}] [expr {$y2 - 1}] NONE
            odb::dbSBox_create $special $layer [expr {$x1 + $end}] [expr {$y1 + 1}] [expr {$x2 - $end}] $y2 NONE
          }
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
if {[dict size $changed]} {
  error "eco: [dict size $changed] changed nets are not in the DEF, such as [lindex [dict keys $changed] 0]"
}
puts "eco: $held nets held"

# the held signal nets with a shape on Metal1 to Metal3 within the margin
# (um) of a marker's box
proc held_near {markers margin} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin * $dbu)}]
  set boxes {}
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $markers] {
    lappend boxes [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
  }
  if {![llength $boxes]} { error "eco: no marker box could be read from the report" }
  set near {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set found 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [$sbox getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {Metal1 Metal2 Metal3}} continue
        foreach box $boxes {
          lassign $box a b c d
          if {[$sbox xMin] < $c && [$sbox xMax] > $a && [$sbox yMin] < $d && [$sbox yMax] > $b} {
            set found 1
            break
          }
        }
        if {$found} break
      }
      if {$found} break
    }
    if {$found} { lappend near [$net getName] }
  }
  return $near
}

# A held net that a marker still names after ten iterations is released:
# the router cannot move its shapes, and such a marker would stand to the
# end of the iterations, at about half a minute each. The session then
# stops with status 3, and the next one routes the net with the changed
# ones, since a net made special once keeps no pin access in this session.
proc route_changed {} {
  global block build eco_out
  set report $build/reports/${eco_out}_drc.rpt
  file delete $report
  detailed_route -droute_end_iter 10 -output_drc $report -verbose 1
  if {![file exists $report]} return
  set file [open $report]
  set markers [read $file]
  close $file
  set released {}
  foreach name [lsort -unique [regexp -all -inline -- {net:\S+} $markers]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend released [$net getName]
    }
  }
  # A marker that names no held net is one that the held wires round it
  # leave no way out of: the held nets with a shape within a micron of such
  # a marker are released.
  if {![llength $released] && [string length $markers]} {
    set released [held_near $markers 1.0]
  }
  if {[llength $released]} {
    set file [open $build/reports/${eco_out}_released.txt a]
    puts $file [join $released \n]
    close $file
    set file [open $build/reports/${eco_out}_released_drc.rpt a]
    puts -nonewline $file $markers
    close $file
    puts "eco: [llength $released] held nets released: [join $released {, }]"
    exit 3
  }
  if {[string length $markers]} {
    detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $report -verbose 1
  }
}

global_route -allow_congestion -congestion_report_file $build/reports/congestion_${eco_out}.rpt
route_changed

# Rerouted nets can break the antenna rule again after each repair: on run
# 46's final drop a net was left at a ratio of 240.68 after two rounds.
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  route_changed
}
set report $build/reports/${eco_out}_drc.rpt
if {[file exists $report] && [file size $report]} {
  error "eco: the detailed route left violations, see ${eco_out}_drc.rpt"
}

set routed 0
set file [open $build/reports/${eco_out}_routed.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  puts $file [$net getName]
  incr routed
}
close $file
puts "eco: $routed nets routed"
write_db $build/${eco_out}_routed.odb
