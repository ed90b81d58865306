proc give_up {message} {
  puts "idle power: cannot run, $message"
  exit 1
}

foreach name {POWER_NETLIST POWER_CORNER POWER_WORKLOAD_VCD POWER_IDLE_VCD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}

# libraries
set corner $::env(POWER_CORNER)
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cell_lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$corner.lib
}

# design and constraints
read_verilog $::env(POWER_NETLIST)
link_design txfb

set MODE func
read_sdc flow/sdc/txfb.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: $::env(POWER_SPEF)"
} else {
  puts "parasitics: none, wire load from pin capacitance only"
}

set srams [get_cells *u_sram]
if {[llength $srams] != 9} {
  give_up "found [llength $srams] SRAM instances instead of 9"
}
set scene [sta::cmd_scene]

proc run_power {name vcd} {
  global srams scene

  # a pin missing from this dump must not keep the activity of the previous one
  foreach pin [get_pins -hierarchical *] {
    sta::unset_power_pin_activity $pin
  }
  foreach port [get_ports *] {
    sta::unset_power_pin_activity [sta::get_port_pin $port]
  }
  read_vcd -scope txfb_power_tb/bench/dut/netlist $vcd

  # a run counts only if its dump reaches nearly every cell pin
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
  }
  set unannotated 0
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  set coverage [expr {double($annotated) / max(1, $annotated + $unannotated)}]
  puts [format "%-8s activity annotated on %d of %d pins (%.1f%%)" $name $annotated \
    [expr {$annotated + $unannotated}] [expr {100.0 * $coverage}]]
  if {$coverage < 0.95} {
    give_up "$vcd annotates too few pins"
  }

  set total [lindex [sta::design_power $scene] 3]
  set macro 0.0
  foreach sram $srams {
    set macro [expr {$macro + [lindex [sta::instance_power $sram $scene] 3]}]
  }
  set cells [expr {$total - $macro}]
  puts [format "%-8s total %.3f mW, SRAM %.3f mW, standard cells %.3f mW" $name \
    [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells * 1e3}]]
  return $cells
}

set workload [run_power workload $::env(POWER_WORKLOAD_VCD)]
set idle [run_power idle $::env(POWER_IDLE_VCD)]
if {$workload <= 0.0} {
  give_up "no workload power"
}

set ratio [expr {$idle / $workload}]
set limit 0.15
puts [format "workload power: %.3f mW" [expr {$workload * 1e3}]]
puts [format "idle power: %.3f mW" [expr {$idle * 1e3}]]
puts [format "idle/workload ratio: %.1f%% (limit %.0f%%)" [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
if {$ratio <= $limit} {
  puts "idle power: PASS"
  exit 0
}
puts "idle power: FAIL"
exit 1
