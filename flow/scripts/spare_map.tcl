read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_name {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [[$term getInst] getName] }
  }
  foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
  return "open"
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([a-z]+[0-9]*)$} [$inst getName] -> cluster kind]} {
    lappend spares [list $cluster $kind $inst]
  }
}
if {![llength $spares]} {
  puts "spare map: no spare cell in $::env(CHECK_ODB)"
  exit 1
}

set out [open $::env(SPARE_MAP) w]
puts $out "cluster,instance,master,x_um,y_um,orientation,clock_net,clock_driver,inputs"
foreach item [lsort -dictionary -index 0 [lsort -dictionary -index 1 $spares]] {
  lassign $item cluster kind inst
  lassign [$inst getLocation] x y
  set clock_net ""
  set clock_driver ""
  set inputs {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    set name [expr {$net eq "NULL" ? "open" : [$net getName]}]
    if {$pin eq "CLK"} {
      set clock_net $name
      set clock_driver [expr {$net eq "NULL" ? "open" : [driver_name $net]}]
    } else {
      lappend inputs "$pin=$name"
    }
  }
  puts $out [format "%s,%s,%s,%.3f,%.3f,%s,%s,%s,%s" $cluster [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $clock_net $clock_driver [join $inputs " "]]
}
close $out
puts "spare map: [llength $spares] spares written to $::env(SPARE_MAP)"
