# Hand-off views of a signed-off database, one view a session: with several
# corners loaded, a timing model of the fast corner took the slow corner's
# clock-to-output, which hides hold misses at the top.
#   HANDOFF_VIEW = abstract | model | sdc
#   HANDOFF_CORNER = slow | fast (model), HANDOFF_MODE = func | scan_shift (sdc)
source $::env(DESIGN_DIR)/setup.tcl
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $out

set corner slow
if {[info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) ne ""} {
  set corner $::env(HANDOFF_CORNER)
}
if {$corner eq "slow"} {
  set libs [concat [list $cell_lib] $sram_libs]
} elseif {$corner eq "fast"} {
  set libs [concat [list $cell_lib_fast] $sram_libs_fast]
} else {
  error "handoff: unknown corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/6_final.odb

if {$view eq "abstract"} {
  # pins, and every layer that the block uses as an obstruction over its
  # whole area; TopMetal2 carries nothing of the block and stays free
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "handoff: $out/$design.lef"
} elseif {$view eq "model"} {
  read_spef $build/6_final.$corner.spef
  set MODE func
  set ::clock_tree_built 1
  # the top's own drivers are in its timing; a model timed with the SDC's
  # board driver would count it into every input arc
  set ::handoff_view 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
  puts "handoff: $out/${design}_$corner.lib"
} elseif {$view eq "sdc"} {
  read_spef $build/6_final.slow.spef
  set MODE $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${design}_$MODE.sdc
  puts "handoff: $out/${design}_$MODE.sdc"
} else {
  error "handoff: unknown view $view"
}
