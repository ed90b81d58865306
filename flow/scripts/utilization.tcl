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

# outline at the target with the same margins, its height aspect_ratio times
# its width as in floorplan.tcl, so the die width solves
# (width - 2 margin_x) (aspect_ratio width - 2 margin_y) = needed
set margin_x [expr {double([$die dx] - [$core dx]) / 2 / $dbu}]
set margin_y [expr {double([$die dy] - [$core dy]) / 2 / $dbu}]
set needed [expr {$macro_area + $cell_area / $target_utilization}]
set b [expr {2 * $margin_y + 2 * $aspect_ratio * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $needed}]
set outline_width [expr {($b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
set outline_height [expr {$aspect_ratio * $outline_width}]
puts "\noutline at [format %.0f [expr {100 * $target_utilization}]]% utilization, height $aspect_ratio times the width"
puts [format "%-36s %14s" "core margin (um)" [format "%.2f, %.2f" $margin_x $margin_y]]
puts [format "%-36s %14.0f" "core area needed (um2)" $needed]
puts [format "%-36s %14.2f" "die width, setup.tcl (um)" $die_width]
puts [format "%-36s %14.2f" "die width (um)" $outline_width]
puts [format "%-36s %14.2f" "die height (um)" $outline_height]
puts [format "%-36s %14.0f" "die area (um2)" [expr {$outline_width * $outline_height}]]

# the floorplan hangs pair A from the core top and stands pair D and the tone
# map on the core bottom, and pairs B and C share the three equal gaps between,
# so they move by two thirds and one third of the change in height
set shift_x [expr {$outline_width - 2 * $margin_x - double([$core dx]) / $dbu}]
set shift_y [expr {$outline_height - 2 * $margin_y - double([$core dy]) / $dbu}]
set thirds {u_bank0 3 u_bank1 3 u_bank2 2 u_bank3 2 u_coef0 1 u_coef1 1 u_tail0 0 u_tail1 0 u_tonemap 0}
puts "macro corners in that outline (um), within a row of what floorplan.tcl places"
foreach name [lsort [dict keys $macros]] {
  set inst [dict get $macros $name]
  set share [dict get $thirds [lindex [split $name .] 1]]
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu + $shift_x}]
  set y [expr {double([$box yMin]) / $dbu + $shift_y * $share / 3.0}]
  puts [format "  %-34s %7.2f %8.2f %s" $name $x $y [$inst getOrient]]
}
set bank0 [$block findInst u_transform.u_bank0.u_sram]
set spine [expr {double([[$bank0 getBBox] xMin] - [$core xMin]) / $dbu + $shift_x}]
puts [format "%-36s %14.2f" "west spine (um)" $spine]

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
