source $::env(DESIGN_DIR)/setup.tcl
set_thread_count $threads
set eco_out $::env(ECO_OUT)
read_db $build/${eco_out}_placed.odb
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/${eco_out}_routed.odb
set routed_block [[$routed getChip] getBlock]

# diodes of the antenna repair and their signal pins, the supplies by
# global_connect
set diodes 0
foreach inst [$routed_block getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} continue
  set copy [odb::dbInst_create $block [$db findMaster [[$inst getMaster] getName]] [$inst getName]]
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus [$inst getPlacementStatus]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    [$copy findITerm [[$term getMTerm] getName]] connect [$block findNet [$net getName]]
  }
  incr diodes
}
global_connect

# The routed nets' wires are copied path by path. Layers, vias and pins are
# found by name, and each junction is mapped to the copy's own. The decoder
# gives a patch's offsets only through arguments that Tcl cannot pass, so
# they are read from the wire's data, where the patch starts.
# A path's non-default rule follows its opcode (RULE), so each path is
# begun only once the next opcode shows whether it has one.
proc copy_rule {rule} {
  global tech block
  set name [[$rule getNonDefaultRule] getName]
  set ndr [$block findNonDefaultRule $name]
  if {$ndr eq "NULL"} { set ndr [$tech findNonDefaultRule $name] }
  if {$ndr eq "NULL"} { error "eco: no non-default rule $name in the database" }
  set copy [$ndr getLayerRule [$tech findLayer [[$rule getLayer] getName]]]
  if {$copy eq "NULL"} { error "eco: rule $name has no layer [[$rule getLayer] getName] in the database" }
  return $copy
}

proc begin_path {encoder path rule} {
  lassign $path kind junction layer type
  set extra [expr {$rule eq "" ? {} : [list $rule]}]
  switch $kind {
    path { $encoder newPath $layer $type {*}$extra }
    junction { $encoder newPath $junction $type {*}$extra }
    short { $encoder newPathShort $junction $layer $type {*}$extra }
    vwire { $encoder newPathVirtualWire $junction $layer $type {*}$extra }
  }
}

proc copy_wire {from to} {
  global tech block
  set wire [$to getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin [$from getWire]
  $encoder begin [odb::dbWire_create $to]
  set junctions [dict create]
  set pending {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_RULE} {
      if {![llength $pending]} { error "eco: [$to getName] has a rule with no path before it" }
      begin_path $encoder $pending [copy_rule [$decoder getRule]]
      set pending {}
      continue
    }
    if {[llength $pending]} {
      begin_path $encoder $pending ""
      set pending {}
    }
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        set pending [list path {} [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        set pending [list junction [dict get $junctions [$decoder getJunctionValue]] {} [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        set pending [list short [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        set pending [list vwire [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext] 0]
      } $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} { error "eco: no via [[$decoder getVia] getName] for [$to getName]" }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } $odb::dbWireDecoder_TECH_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } $odb::dbWireDecoder_RECT {
        set start [$decoder getJunctionId]
        set wire [$from getWire]
        $encoder addRect [$wire getData $start] [$wire getData [expr {$start + 1}]] \
          [$wire getData [expr {$start + 2}]] [$wire getData [expr {$start + 3}]]
      } $odb::dbWireDecoder_ITERM {
        set term [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$term getInst] getName]] findITerm [[$term getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } default {
        error "eco: [$to getName] holds a wire opcode ($opcode) that the copy does not take"
      }
  }
  $encoder end
}

# a routed net's guides, which the repair route below reads
proc copy_guides {from to} {
  global tech
  $to clearGuides
  foreach guide [$from getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} { set via_layer [$tech findLayer [$via_layer getName]] }
    set copy [odb::dbGuide_create $to [$tech findLayer [[$guide getLayer] getName]] $via_layer \
      [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
  }
}

source eco/wire_shapes.tcl
set copied 0
foreach net [$routed_block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set target [$block findNet [$net getName]]
  if {$target eq "NULL"} { error "eco: [$net getName] is not in the database" }
  copy_wire $net $target
  copy_guides $net $target
  if {[wire_shapes $target] ne [wire_shapes $net]} { error "eco: the copy of [$net getName] differs from its route" }
  incr copied
}
puts "eco: $copied routed nets and $diodes diodes taken from the scratch session"

# The scratch session's router reads the held wires by the rules of special
# nets, and came too near some held vias and wire ends: run 50's first
# splice left 37 Metal2 spacing markers and 5 shorts at sign-off, each
# between a held net and a routed one. A detailed route on the database
# repairs them with every rule, ripping up only nets at a marker, on the
# routed nets' guides from the scratch session. An incremental global
# route ahead of it would take the wires of every net whose pins it sees
# change, and leave the new nets unrouted (run 50). The nets whose wires
# the repair changes join the routed list, which the wire check reads.
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_signal_layer-$top_signal_layer
source flow/scripts/routing_layers.tcl
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [wire_shapes $net]
}
proc repair_route {} {
  global build eco_out
  detailed_route -droute_end_iter $::env(DRT_END_ITER) -output_drc $build/reports/${eco_out}_repair_drc.rpt -verbose 1
}
repair_route
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  global_connect
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
  repair_route
}
set report $build/reports/${eco_out}_repair_drc.rpt
if {[file exists $report] && [file size $report]} {
  error "eco: the repair route left violations, see ${eco_out}_repair_drc.rpt"
}
foreach net [$routed_block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[[$block findNet [$net getName]] getWire] eq "NULL"} {
    error "eco: [$net getName] has no wires after the repair route"
  }
}
set file [open $build/reports/${eco_out}_routed.txt]
set routed_names [dict create]
foreach name [split [string trim [read $file]] \n] { dict set routed_names $name 1 }
close $file
set repaired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_names [$net getName]]} continue
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [wire_shapes $net]} {
    lappend repaired [$net getName]
  }
}
if {[llength $repaired]} {
  set file [open $build/reports/${eco_out}_routed.txt a]
  puts $file [join $repaired \n]
  close $file
}
puts "eco: the repair route changed [llength $repaired] more nets: [join $repaired {, }]"

if {[check_antennas -report_file $build/reports/${eco_out}_antennas.rpt]} {
  error "eco: antenna violations remain after the repair rounds"
}
check_placement -verbose
write_db $build/$eco_out.odb
