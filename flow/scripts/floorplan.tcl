source flow/scripts/open.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $top_module

# drop the buffers that abc left, placement rebuffers
remove_buffers

# mux-D scan flops go in ahead of the power grid, their enables on scan_enable now
# and their scan inputs left open until the chains are stitched
scan_replace
set scan_enable [[ord::get_db_block] findNet scan_enable]
foreach inst [[ord::get_db_block] getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}

# one tie cell beside each tied pin, the SRAM wrappers tie hundreds
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]

source $::env(DESIGN_DIR)/floorplan.tcl
