source flow/scripts/open.tcl
read_db $build/5_1_grt.odb
source $rc_script
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_signal_layer-$top_signal_layer
source flow/scripts/macro_edges.tcl
clear_macro_edges

detailed_route -droute_end_iter $::env(DRT_END_ITER) \
  -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# diodes where the routed wires still break the ratio
for {set round 0} {$round < $::env(DRT_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  global_connect
  detailed_route -droute_end_iter $::env(DRT_END_ITER) \
    -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/5_2_antennas.rpt
write_db $build/5_2_route.odb
