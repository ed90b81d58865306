source $::env(DESIGN_DIR)/setup.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die and core lose 300 um on the west, the cells and macros stay put
set cut [expr {int(300 * $dbu)}]
foreach {box setter} [list [$block getDieArea] setDieArea [$block getCoreArea] setCoreArea] {
  set rect [odb::Rect]
  $rect init [expr {[$box xMin] + $cut}] [$box yMin] [$box xMax] [$box yMax]
  $block $setter $rect
}
write_db $build/shrunk.odb
