source $::env(DESIGN_DIR)/setup.tcl
read_db $::env(CHECK_ODB)
save_image -width 1400 $::env(IMAGE)
