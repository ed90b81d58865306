source $::env(DESIGN_DIR)/setup.tcl
set_thread_count $threads
file mkdir $build/reports
foreach lib [concat [list $cell_lib] $sram_libs] {
  read_liberty $lib
}
