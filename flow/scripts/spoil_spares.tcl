# the spare check and report must fail on a placed database with one cluster
# removed, one spare moved, one input left open, one scan-enable copy loaded
# past its room and one gate no longer dont_touch
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "spoil: no $name" }
  return $inst
}

foreach inst [$block getInsts] {
  if {[string match spare_b2_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {[string match spare_b2_* [$net getName]]} { odb::dbNet_destroy $net }
}

set moved [spare spare_c1_flop0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 960}] $y
$moved setPlacementStatus FIRM

[[spare spare_a2_nand0] findITerm A] disconnect

set se_net [$block findNet spare_b1_se]
foreach {name pin} {inv0 A inv1 A xor A xor B mux S} {
  set term [[spare spare_b1_$name] findITerm $pin]
  $term disconnect
  $term connect $se_net
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![regexp {_flop[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}
[spare spare_d1_xor] setDoNotTouch 0

write_db $::env(SPOILED_ODB)
