source $::env(DESIGN_DIR)/setup.tcl
read_db $::env(CHECK_ODB)

# the ECO's cells, highlighted over each unit that it touches
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match repeat_* $name] || [regexp {(window_chained|repeat_memory|flag_pending_bands\\\[[4-7]|flag_packet_bands\\\[[4-7])} $name]} {
    gui::highlight_inst $name 0
  }
}
# cells and highlights only, no wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/*" visible true
foreach {image area} $::env(IMAGE_AREAS) {
  save_image -area $area -width 700 $image
}
