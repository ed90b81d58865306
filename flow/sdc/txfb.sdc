# the flow times func with the test controls left free, so that the
# resizer also buffers scan_enable and repairs the shift paths
set mode func
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func scan_shift flow}} {
  error "txfb.sdc: unknown mode $mode"
}

# clocks
if {$mode ne "scan_shift"} {
  create_clock -name clk -period 7.2727 [get_ports clk]
  create_clock -name dac_clk -period 64.0 [get_ports dac_clk]
} else {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name dac_clk -period 40.0 [get_ports dac_clk]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "func"} {
  # scan_enable is low in functional operation
  set_case_analysis 0 [get_ports scan_enable]
  # test_mode is low in functional operation, so the resets pass the synchronizers
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "scan_shift"} {
  # shift selects the scan input of every flop and opens every clock gate
  set_case_analysis 1 [get_ports scan_enable]
  # test_mode takes both resets straight from their ports during shift
  set_case_analysis 1 [get_ports test_mode]
}

# board
# the hand-off's timing models leave the driver to the top's own timing
if {![info exists ::handoff_view] || !$::handoff_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# stream ports
set_input_delay {*}$core_clock -max 3.3 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$core_clock -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]
set_input_delay {*}$core_clock -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 3.6 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# dac port, timed from the dac_clk pin; in shift the port is held like
# every other one against the mean clock arrival
if {$mode ne "scan_shift"} {
  set_output_delay -clock dac_clk -max 25.6 [get_ports dac_sample*]
  set_output_delay -clock dac_clk -min 0.0 [get_ports dac_sample*]
} else {
  set dac_clock [at_mean_arrival dac_clk]
  set_output_delay {*}$dac_clock -max 25.6 [get_ports dac_sample*]
  set_output_delay {*}$dac_clock -min 0.0 [get_ports dac_sample*]
}

# scan ports: the shift budget in scan_shift; outside it the chains stand
# still, and half the period keeps the chain ends constrained
if {$mode eq "scan_shift"} {
  set scan_budget 8.0
} else {
  set scan_budget 3.6
}
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# asynchronous resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock dac_clk 0.0 [get_ports dac_rst_n]
# rst_n and dac_rst_n are asserted asynchronously and released through the reset
# synchronizers, so only a bound on their spread to the reset pins is needed
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n dac_rst_n}]
# no hold relation exists between an asynchronous port and either clock
set_false_path -hold -from [get_ports {rst_n dac_rst_n}]

# clock domain crossings
# each bound is a little under one clk period, so that the bits of a Gray
# pointer never arrive a clk cycle apart
set sync_inputs [get_pins *sync*.stage1*/D]
# pointers and the flush handshake enter the other domain only through txfb_sync
set_max_delay 7.0 -ignore_clock_latency -to $sync_inputs
# a synchronizer's first stage resolves any arrival, so hold does not apply
set_false_path -hold -to $sync_inputs

set reset_crossing [get_pins u_dac_fifo.u_core_reset_sync.stage*/RESET_B]
# the core reset clears the DAC side at once and is released through two dac_clk stages
set_max_delay 7.0 -ignore_clock_latency -to $reset_crossing
# removal against dac_clk does not apply, the release is resynchronized
set_false_path -hold -to $reset_crossing

set fifo_storage [get_cells u_dac_fifo.storage*]
# a FIFO slot is written two dac_clk stages before its pointer reaches the read side
set_max_delay 7.0 -ignore_clock_latency -from $fifo_storage -to [get_pins u_dac_fifo.dac_sample*/D]
# the slot is stable whenever the read side takes it, so hold does not apply
set_false_path -hold -from $fifo_storage -to [get_pins u_dac_fifo.dac_sample*/D]

set dac_scan_inputs {}
foreach pin [all_registers -clock dac_clk -data_pins] {
  if {[string match */SCD [get_full_name $pin]]} {
    lappend dac_scan_inputs $pin
  }
}
if {$mode ne "scan_shift" && [llength $dac_scan_inputs] > 0} {
  # the chain enters its dac_clk flops from a clk port; outside shift the scan
  # input is never selected, and the bound keeps the hand-over timed
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $dac_scan_inputs
  # no hold relation exists between the two clocks outside shift
  set_false_path -hold -from [get_clocks clk] -to $dac_scan_inputs
}

set lockup_latches [get_cells -quiet scan_lockup_*]
if {$mode ne "scan_shift" && [llength $lockup_latches] > 0} {
  # a chain leaves its dac_clk flops through a lockup latch into clk flops;
  # outside shift the scan input is never selected, and the bound keeps the hand-over timed
  set_max_delay 7.0 -ignore_clock_latency -from $lockup_latches
  # no hold relation exists between the two clocks outside shift
  set_false_path -hold -from $lockup_latches
}
