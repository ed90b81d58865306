read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(WIRE_REFERENCE)
set reference_block [[$reference getChip] getBlock]

set routed [dict create]
set file [open $::env(ROUTED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set routed $name 1
}
close $file

set violations 0
proc violation {text} {
  global violations
  puts "violation: $text"
  incr violations
}

source eco/wire_shapes.tcl

set compared 0
set differ 0
set routed_differ 0
foreach net [$reference_block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set current [$block findNet $name]
  incr compared
  if {$current eq "NULL"} {
    if {![dict exists $routed $name]} { violation "$name is missing" }
    continue
  }
  if {[wire_shapes $net] eq [wire_shapes $current]} continue
  incr differ
  if {[dict exists $routed $name]} {
    incr routed_differ
  } else {
    violation "$name: wires differ from the reference"
  }
}
set added 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$reference_block findNet [$net getName]] ne "NULL"} continue
  incr added
  incr differ
  incr routed_differ
  if {![dict exists $routed [$net getName]]} { violation "[$net getName] is new and not routed by the ECO" }
}
dict for {name value} $routed {
  if {[$block findNet $name] eq "NULL"} { violation "$name, routed by the ECO, is missing" }
}
if {$compared == 0} { violation "no net to compare" }
puts "wire check: $compared nets of the reference, $added new, $differ with other wires ($routed_differ of the [dict size $routed] that the ECO routed), $violations violations"
if {$violations} { exit 1 }
