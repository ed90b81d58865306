set both_corners 1
source flow/scripts/open.tcl
source $::env(DESIGN_DIR)/clock.tcl
read_db $build/4_cts.odb
set MODE flow
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script

source flow/scripts/routing_layers.tcl

# The trunk, from the clock port through the tree's first levels to the unit
# clock gates, keeps double spacing; the tree builder's own rule is off. A
# rule on every long clock net (129 nets) kept the global router from
# removing its overflow near the strips' ends.
create_ndr -name clock_trunk -spacing *2 -width *1
set trunk {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_gate_*.u_gate* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  # walk up through buffers to the port
  while {$net ne "NULL" && ![dict exists $trunk [$net getName]]} {
    dict set trunk [$net getName] $net
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
}
dict for {name net} $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
set trunk_nets [dict size $trunk]
puts "clock trunk: $trunk_nets nets with double spacing"

set congestion_iterations 50
if {[info exists ::env(GRT_ITERATIONS)]} {
  set congestion_iterations $::env(GRT_ITERATIONS)
}
# a probe may stop with overflow to read the congestion report; the stage
# goes on with overflow only where the revision's settings say so, and the
# detailed router then has to clear it
set allow {}
if {[info exists ::env(GRT_STOP)] || ([info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION))} {
  set allow -allow_congestion
}
global_route -congestion_iterations $congestion_iterations {*}$allow \
  -congestion_report_file $build/reports/congestion.rpt -verbose
if {[info exists ::env(GRT_STOP)]} {
  exit
}

write_db $build/5_0_grt.odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format end -corner slow -digits 3
report_checks -path_delay min -group_path_count 3 -format end -corner fast -digits 3
