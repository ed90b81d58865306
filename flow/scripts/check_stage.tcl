source flow/scripts/open.tcl
set database $::env(CHECK_ODB)
if {![file exists $database]} {
  puts "cannot run: no database $database"
  exit 2
}
read_db $database
set block [ord::get_db_block]
set faults 0

# macros inside the core, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "violation: macro [$inst getName] leaves the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "violation: macro [$inst getName] is off the manufacturing grid"
    incr faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "violation: macro [$inst getName] is not fixed"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "violation: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "violation: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
incr faults $open_supplies

# constraints in every mode: nothing unmatched, no unconstrained endpoint
source $rc_script
foreach MODE {func scan_shift} {
  if {[catch {read_sdc $sdc_file} message]} {
    puts "violation: the SDC of mode $MODE does not read: $message"
    incr faults
    continue
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    puts "violation: check_setup in mode $MODE:"
    puts [join [lrange [split $report "\n"] 0 10] "\n"]
    incr faults
  }
}

puts "stage check: $faults violations in [llength $macros] macros"
if {$faults > 0} {
  exit 1
}
