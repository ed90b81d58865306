source flow/scripts/open.tcl
read_db $build/$::env(EXTRACT_IN).odb

# in a session of its own, because extraction drops the router's patches,
# which the ECO's router must still see
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
source flow/scripts/corner_spef.tcl
write_corner_spefs $build/$::env(EXTRACT_IN)
