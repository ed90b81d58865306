set requested_threads [thread_count]
source flow/scripts/open.tcl
set_thread_count $requested_threads

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc compare: $name is not set"
  }
  if {![file readable $::env($name)]} {
    error "rc compare: $name $::env($name) can't be read"
  }
  return $::env($name)
}

# one session can time only one database, so RC_STEP=routed writes the
# routed figures to the table and RC_STEP=estimate compares against them
set step ""
if {[info exists ::env(RC_STEP)]} {
  set step $::env(RC_STEP)
}
if {$step ni {routed estimate}} {
  error "rc compare: RC_STEP must be routed or estimate, not '$step'"
}
set table $build/reports/rc_compare_routed.tsv
if {[info exists ::env(RC_TABLE)] && $::env(RC_TABLE) ne ""} {
  set table $::env(RC_TABLE)
}
set path_count 100
set columns {net slack driver cell fanout length vias layers wire_cap total_cap driver_slew sink_slew}

# wire length and vias of each net, from the router's own report
proc wire_lengths {nets kind} {
  global build
  set file $build/reports/rc_compare_$kind.csv
  file delete $file
  suppress_message GRT 237
  suppress_message GRT 240
  report_wire_length -net $nets -$kind -verbose -file $file
  set tool [dict get {global_route grt: detailed_route drt:} $kind]
  set stream [open $file]
  set header [regexp -all -inline {\S+} [gets $stream]]
  set length_column [lsearch $header total_wl]
  set via_column [lsearch $header #vias]
  if {[lindex $header 0] ne "tool" || $length_column < 0 || $via_column < 0} {
    error "rc compare: unexpected header in $file: $header"
  }
  set lengths {}
  # net names keep their backslashes, so the lines are split on blanks, not read as lists
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $header] || [lindex $fields 0] ne $tool} {
      error "rc compare: line not understood in $file: $line"
    }
    set layers {}
    foreach name [lrange $header 5 end] value [lrange $fields 5 end] {
      if {$value > 0} {
        lappend layers [string map {_wl ""} $name] $value
      }
    }
    dict set lengths [lindex $fields 1] [list [lindex $fields $length_column] [lindex $fields $via_column] $layers]
  }
  close $stream
  return $lengths
}

# capacitance in fF, slews in ns
proc net_figures {net} {
  set scene [lindex [sta::scenes] 0]
  set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
  set total_cap [expr {[$net capacitance $scene max] * 1e15}]
  set driver_slew 0.0
  set sink_slew 0.0
  set fanout 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[$pin is_driver]} {
      set driver_slew [expr {max($driver_slew, $slew)}]
    } else {
      incr fanout
      set sink_slew [expr {max($sink_slew, $slew)}]
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set slew [get_property $port slew_max]
    if {[get_property $port direction] eq "input"} {
      set driver_slew [expr {max($driver_slew, $slew)}]
    } else {
      incr fanout
      set sink_slew [expr {max($sink_slew, $slew)}]
    }
  }
  return [list $fanout $wire_cap $total_cap $driver_slew $sink_slew]
}

proc db_name {net} {
  return [[sta::sta_to_db_net $net] getName]
}

# paths as sign-off times them
proc read_design {database} {
  global sdc_file
  read_db $database
  set ::MODE func
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

if {$step eq "routed"} {
  # a missing global-route database fails here, not after the long session
  input_file GRT_ODB
  set database [input_file ROUTED_ODB]
  read_design $database
  if {![grt::have_detailed_route [ord::get_db_block]]} {
    error "rc compare: $database has no detailed routes"
  }
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [input_file SPEF]
  } else {
    # extraction drops the router's patches, so the lengths are read first
    set lengths [wire_lengths [get_nets *] detailed_route]
    set spef $build/reports/rc_compare.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  puts "routed: $database"
  puts "parasitics: $spef"
  report_worst_slack -max -digits 3

  # data nets of the worst paths, each with its worst slack
  set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$path_count - 1}]]
  if {![llength $ends]} {
    error "rc compare: no constrained path in $database"
  }
  set nets {}
  foreach end $ends {
    set slack [expr {[$end slack] * 1e9}]
    foreach pin [[$end path] pins] {
      if {![$pin is_driver] || [sta::is_clock $pin]} continue
      if {[$pin is_top_level_port]} {
        set net [sta::find_net [get_full_name $pin]]
      } else {
        set net [$pin net]
      }
      if {$net eq "NULL" || $net eq ""} continue
      set name [get_full_name $net]
      if {[dict exists $nets $name]} continue
      set cell port
      if {![$pin is_top_level_port]} {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
      }
      dict set nets $name [list $net $slack [get_full_name $pin] $cell]
    }
  }

  set objects {}
  dict for {name entry} $nets {
    lappend objects [lindex $entry 0]
  }
  if {![info exists lengths]} {
    set lengths [wire_lengths $objects detailed_route]
  }

  set stream [open $table w]
  puts $stream [join $columns \t]
  dict for {name entry} $nets {
    lassign $entry net slack driver cell
    lassign [net_figures $net] fanout wire_cap total_cap driver_slew sink_slew
    set length 0.0
    set vias 0
    set layers {}
    if {[dict exists $lengths [db_name $net]]} {
      lassign [dict get $lengths [db_name $net]] length vias layers
    }
    puts $stream [join [list $name [format %.3f $slack] $driver $cell $fanout $length $vias $layers \
      [format %.3f $wire_cap] [format %.3f $total_cap] [format %.4f $driver_slew] [format %.4f $sink_slew]] \t]
  }
  close $stream
  puts "rc compare: [dict size $nets] nets of the $path_count worst paths written to $table"
  exit
}

# estimate step
set database [input_file GRT_ODB]
if {![file readable $table]} {
  error "rc compare: $table can't be read, run RC_STEP=routed first"
}
read_design $database
if {[info exists ::env(RC_SCRIPT)] && $::env(RC_SCRIPT) ne ""} {
  set rc_script [input_file RC_SCRIPT]
}
source $rc_script
source flow/scripts/routing_layers.tcl
estimate_parasitics -global_routing
puts "global route: $database"
puts "wire rc: $rc_script"
report_worst_slack -max -digits 3

set stream [open $table]
if {[gets $stream] ne [join $columns \t]} {
  error "rc compare: $table does not start with the expected header"
}
set routed {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != [llength $columns]} {
    error "rc compare: line not understood in $table: $line"
  }
  lappend routed $fields
}
close $stream

set missing {}
set found {}
set objects {}
foreach row $routed {
  set net [sta::find_net [lindex $row 0]]
  if {$net eq "NULL" || $net eq ""} {
    lappend missing [lindex $row 0]
    continue
  }
  lappend found [list $net $row]
  lappend objects $net
}
if {![llength $found]} {
  error "rc compare: none of the [llength $routed] nets of $table is in $database"
}
set lengths [wire_lengths $objects global_route]

proc quantile {values fraction} {
  set values [lsort -real $values]
  set position [expr {$fraction * ([llength $values] - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {int(ceil($position))}]
  set weight [expr {$position - $low}]
  return [expr {[lindex $values $low] * (1 - $weight) + [lindex $values $high] * $weight}]
}

# estimate over extraction, for nets with wire on both sides
foreach quantity {length vias wire_cap total_cap driver_slew sink_slew} {
  set ratios($quantity) {}
}
set layer_totals(global) {}
set layer_totals(detailed) {}
proc add_layers {kind layers} {
  upvar layer_totals($kind) totals
  foreach {layer value} $layers {
    set sum [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0.0}]
    dict set totals $layer [expr {$sum + $value}]
  }
}
set no_wire 0
puts ""
puts [format "%-44s %7s %-16s %4s %16s %16s %14s %14s" net "slack" driver fo "length um" "total C fF" "drv slew ns" "sink slew ns"]
puts [format "%-44s %7s %-16s %4s %16s %16s %14s %14s" "" "routed" "" "" "grt / drt" "est / ext" "est / ext" "est / ext"]
foreach item $found {
  lassign $item net row
  lassign $row name slack driver cell fanout length vias layers wire_cap total_cap driver_slew sink_slew
  lassign [net_figures $net] - est_wire_cap est_total_cap est_driver_slew est_sink_slew
  set est_length 0.0
  set est_vias 0
  set est_layers {}
  if {[dict exists $lengths [db_name $net]]} {
    lassign [dict get $lengths [db_name $net]] est_length est_vias est_layers
  }
  puts [format "%-44s %7.3f %-16s %4d %7.1f / %6.1f %7.2f / %6.2f %6.3f / %5.3f %6.3f / %5.3f" \
    $name $slack [string map {sg13g2_ ""} $cell] $fanout $est_length $length $est_total_cap $total_cap \
    $est_driver_slew $driver_slew $est_sink_slew $sink_slew]
  if {$length <= 0 || $est_length <= 0 || $wire_cap <= 0} {
    incr no_wire
    continue
  }
  lappend ratios(length) [expr {$est_length / $length}]
  if {$vias > 0} {
    lappend ratios(vias) [expr {double($est_vias) / $vias}]
  }
  lappend ratios(wire_cap) [expr {$est_wire_cap / $wire_cap}]
  lappend ratios(total_cap) [expr {$est_total_cap / $total_cap}]
  if {$driver_slew > 0} {
    lappend ratios(driver_slew) [expr {$est_driver_slew / $driver_slew}]
  }
  if {$sink_slew > 0} {
    lappend ratios(sink_slew) [expr {$est_sink_slew / $sink_slew}]
  }
  add_layers global $est_layers
  add_layers detailed $layers
}

puts ""
puts "summary, estimate over extraction, [llength $ratios(length)] nets"
if {[llength $missing]} {
  puts "  [llength $missing] nets of the routed design are not in $database, for example [lrange $missing 0 2]"
}
if {$no_wire} {
  puts "  $no_wire nets without wire on one side left out"
}
if {![llength $ratios(length)]} {
  error "rc compare: no net has wire in both databases"
}
puts [format "  %-20s %7s %7s %7s %7s %7s" quantity median p10 p90 min max]
foreach {quantity label} {length length vias vias wire_cap "wire capacitance" total_cap "total capacitance" \
    driver_slew "driver slew" sink_slew "worst sink slew"} {
  if {![llength $ratios($quantity)]} continue
  set values $ratios($quantity)
  puts [format "  %-20s %7.3f %7.3f %7.3f %7.3f %7.3f" $label [quantile $values 0.5] \
    [quantile $values 0.1] [quantile $values 0.9] [quantile $values 0] [quantile $values 1]]
}
foreach kind {global detailed} {
  set total 0.0
  dict for {layer value} $layer_totals($kind) {
    set total [expr {$total + $value}]
  }
  if {$total <= 0} {
    puts "  $kind route length by layer: no layers given"
    continue
  }
  set shares {}
  foreach layer [lsort [dict keys $layer_totals($kind)]] {
    lappend shares [format "%s %.1f%%" $layer [expr {100.0 * [dict get $layer_totals($kind) $layer] / $total}]]
  }
  puts "  $kind route length by layer: [join $shares {, }]"
}
