source $::env(DESIGN_DIR)/setup.tcl
set database $build/6_final.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set database $::env(CHECK_ODB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_area {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# cells by kind
set cell_count 0
set cell_area 0.0
set physical_count 0
set physical_area 0.0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set macros [$inst getName] $inst
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    incr physical_count
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_count == 0 || [dict size $macros] == 0} {
  error "utilization: $cell_count standard cells and [dict size $macros] macros in $database"
}

# macros count with their placement boxes, halos are not subtracted
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [box_area $die]
set core_area [box_area $core]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set limit [expr {$target_utilization + $utilization_tolerance}]

puts [format "%-36s %14s" item value]
puts [format "%-36s %14d" "standard cells" $cell_count]
puts [format "%-36s %14.0f" "standard-cell area (um2)" $cell_area]
puts [format "%-36s %14d" "fill, decap and antenna cells" $physical_count]
puts [format "%-36s %14.0f" "their area, excluded (um2)" $physical_area]
puts [format "%-36s %14d" "macros" [dict size $macros]]
puts [format "%-36s %14.0f" "macro area (um2)" $macro_area]
puts [format "%-36s %14s" "core (um)" [format "%.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]]
puts [format "%-36s %14.0f" "core area (um2)" $core_area]
puts [format "%-36s %14s" "die (um)" [format "%.2f x %.2f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]]
puts [format "%-36s %14.0f" "die area (um2)" $die_area]
puts [format "%-36s %13.1f%%" "utilization" [expr {100 * $utilization}]]
puts [format "%-36s %13.0f%%" "target" [expr {100 * $target_utilization}]]

# standard-cell area that the outline holds at the target
set target_area [expr {$target_utilization * ($core_area - $macro_area)}]
puts [format "%-36s %14.0f" "cell area at the target (um2)" $target_area]
puts [format "%-36s %14.0f" "cell area over the target (um2)" [expr {$cell_area - $target_area}]]

# an overfull core always fails, an underfull one may stand in signoff/pending
# under the key utilization
set pending_reason ""
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    regexp {^utilization\s+(.+)$} $line -> pending_reason
  }
  close $file
}
set floor [expr {$target_utilization - $utilization_tolerance}]
if {$utilization > $limit} {
  puts [format "violation: utilization %.1f%% is above %.0f%%" [expr {100 * $utilization}] [expr {100 * $limit}]]
  puts "utilization: FAIL"
  exit 1
}
if {$utilization < $floor} {
  set message [format "utilization %.1f%% is below %.0f%%" [expr {100 * $utilization}] [expr {100 * $floor}]]
  if {$pending_reason eq ""} {
    puts "violation: $message"
    puts "utilization: FAIL"
    exit 1
  }
  puts "open: $message \[pending: $pending_reason\]"
  puts "utilization: OPEN"
  exit 0
}
puts "utilization: PASS"
