# the wire check must stop on a net that the ECO did not route, here one
# whose wires are taken out
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set file [open $::env(ROUTED_NETS)]
set routed [split [string trim [read $file]] \n]
close $file
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $routed} continue
  odb::dbWire_destroy [$net getWire]
  puts "spoiled: [$net getName]"
  break
}
write_db $::env(SPOILED_ODB)
