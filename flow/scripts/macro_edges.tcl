# The kit's deck wants 0.22 um between Metal1 lines that run side by side
# for more than 1 um where one of them is wide (M1.e), and an SRAM's Metal1
# obstruction counts as wide; the router keeps only its own spacing to the
# obstruction, 0.21 um, and ran three Metal1 wires along the tone map's
# pin edge at that distance (run 17). A thin Metal1 obstruction round each
# macro keeps the router's wires far enough out.
set macro_edge_layer Metal1
set macro_edge_clearance 0.1
# the deck's spacing and the router's least width on the layer, for
# finding wires already drawn too close
set macro_edge_spacing 0.22

proc macro_edge_boxes {inst clearance} {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  return [list \
    [list $x1 $y2 $x2 [expr {$y2 + $clearance}]] \
    [list $x1 [expr {$y1 - $clearance}] $x2 $y1] \
    [list [expr {$x1 - $clearance}] $y1 $x1 $y2] \
    [list $x2 $y1 [expr {$x2 + $clearance}] $y2]]
}

proc clear_macro_edges {} {
  global macro_edge_layer macro_edge_clearance
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $macro_edge_layer]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round($macro_edge_clearance * $dbu)}]
  # a database that has them already keeps them once
  set present {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    dict set present [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach box [macro_edge_boxes $inst $clearance] {
      if {[dict exists $present $box]} continue
      odb::dbObstruction_create $block $layer {*}$box
      incr count
    }
  }
  puts "macro edges: $count $macro_edge_layer obstructions of $macro_edge_clearance um"
}

# the nets with a wire on the layer closer to a macro's edge than the
# deck's spacing, outside the macro
proc nets_near_macro_edges {} {
  global macro_edge_layer macro_edge_spacing
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($macro_edge_spacing * $dbu)}]
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend zones {*}[macro_edge_boxes $inst $reach]
  }
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $macro_edge_layer} continue
        foreach zone $zones {
          lassign $zone x1 y1 x2 y2
          if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
            dict set found [$net getName] $net
          }
        }
      }
    }
  }
  puts "macro edges: [dict size $found] nets with $macro_edge_layer wires within $macro_edge_spacing um of a macro"
  return $found
}
