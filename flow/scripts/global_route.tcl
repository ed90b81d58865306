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

# the trunk, the clock nets that feed only tree buffers and unit gates over
# more than a short span, keeps double spacing; the tree builder's own rule is off
create_ndr -name clock_trunk -spacing *2 -width *1
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  set trunk 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$term isOutputSignal]} continue
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]] &&
        ![string match u_gate_*.u_gate* [$inst getName]]} {
      set trunk 0
    }
  }
  if {!$trunk || [llength $xs] < 2} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $clock_trunk_span || [$net getName] eq "clk"} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk: $trunk_nets nets with double spacing"

set congestion_iterations 50
if {[info exists ::env(GRT_ITERATIONS)]} {
  set congestion_iterations $::env(GRT_ITERATIONS)
}
# a probe may stop with overflow to read the congestion report, the stage may not
set allow {}
if {[info exists ::env(GRT_STOP)]} {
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
