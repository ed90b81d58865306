source $::env(DESIGN_DIR)/setup.tcl
set_thread_count $threads
file mkdir $build/reports

# hold is repaired at the fast corner from the clock tree on
if {[info exists ::both_corners] && $::both_corners} {
  define_corners slow fast
  foreach lib [concat [list $cell_lib] $sram_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [list $cell_lib_fast] $sram_libs_fast] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat [list $cell_lib] $sram_libs] {
    read_liberty $lib
  }
}
