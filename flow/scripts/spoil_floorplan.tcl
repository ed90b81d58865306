source $::env(DESIGN_DIR)/setup.tcl
read_db $build/3_2_place.odb
set block [ord::get_db_block]

# the upper strip of pair A mirrored, and clk moved to the west edge
set bank0 [$block findInst u_transform.u_bank0.u_sram]
$bank0 setPlacementStatus PLACED
$bank0 setOrient MX
$bank0 setPlacementStatus FIRM
foreach bpin [[$block findBTerm clk] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [[ord::get_db_tech] findLayer Metal3]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer 0 100000 1000 100400
}
write_db $build/spoiled.odb
