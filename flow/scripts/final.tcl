set both_corners 1
source flow/scripts/open.tcl
read_db $build/$::env(FINAL_FROM).odb

# plain fill only, since the decap cells break M1.b beside routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
source flow/scripts/corner_spef.tcl
write_corner_spefs $build/6_final

# timed as each ECO round is, the wires ahead of the SDC and again after it
read_spef -corner slow $build/6_final.slow.spef
read_spef -corner fast $build/6_final.fast.spef
set MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner slow $build/6_final.slow.spef
read_spef -corner fast $build/6_final.fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
