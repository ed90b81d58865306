module txfb_gate_checker (
`ifdef TXFB_NOTCH_MONITOR
  input wire window_end_busy,
  input wire flag_waiting,
  input wire monitor_access,
  input wire monitor_enable,
  input wire monitor_test_enable,
`endif
  input wire clk,
  input wire reset_n,
  input wire scan_enable,
  input wire burst_active,
  input wire symbol_buffered,
  input wire mapping,
  input wire loop_busy,
  input wire blocks_full,
  input wire coefficient_pending,
  input wire transform_enable,
  input wire transform_test_enable,
  input wire polyphase_enable,
  input wire polyphase_test_enable,
  input wire peak_enable,
  input wire peak_test_enable
);

  localparam int REPORT_LIMIT = 4;

  int mismatches = 0;

  task automatic report(input string gate, input string what, input bit value, input bit expected);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      txfb_tb.fail($sformatf("%s gate: %s %0d, expected %0d", gate, what, value, expected));
  endtask

  // A burst or its flush is taken to be in flight from its first data beat until its
  // last flush symbol has left the loop, and a monitor register access to be a write of
  // MON_CTRL or MON_BANDb, since MON_FAILSb is read from the configuration registers.
  // The window-end calculation and the waiting flag are read from the state of the
  // monitor and the response unit, not from the busy and waiting outputs that drive the
  // gate. A gate must be closed whenever none of its conditions holds.
  wire in_flight = burst_active | symbol_buffered | mapping | loop_busy;
  wire transform_open = in_flight;
  wire polyphase_open = in_flight | coefficient_pending | blocks_full;
  wire peak_open = in_flight | blocks_full;
`ifdef TXFB_NOTCH_MONITOR
  wire monitor_open = in_flight | blocks_full | window_end_busy | flag_waiting | monitor_access;
`endif

  logic reset_n_q = 1'b0;
  logic transform_open_q = 1'b0;
  logic polyphase_open_q = 1'b0;
  logic peak_open_q = 1'b0;
`ifdef TXFB_NOTCH_MONITOR
  logic monitor_open_q = 1'b0;
`endif
  bit started = 1'b0;

  function automatic bit expected(input bit open_q);
    return (open_q && reset_n_q) || !reset_n;
  endfunction

  // Each enable is registered, so it follows its conditions one cycle late, and the
  // core reset opens every gate at once. Nothing is judged before the reset has acted.
  always @(posedge clk) begin
    if (started) begin
      if (transform_enable !== expected(transform_open_q))
        report("transform", "enable", transform_enable, expected(transform_open_q));
      if (polyphase_enable !== expected(polyphase_open_q))
        report("polyphase", "enable", polyphase_enable, expected(polyphase_open_q));
      if (peak_enable !== expected(peak_open_q))
        report("peak", "enable", peak_enable, expected(peak_open_q));
`ifdef TXFB_NOTCH_MONITOR
      if (monitor_enable !== expected(monitor_open_q))
        report("monitor", "enable", monitor_enable, expected(monitor_open_q));
`endif
    end

    // test enables
    if (transform_test_enable !== scan_enable)
      report("transform", "test enable", transform_test_enable, scan_enable);
    if (polyphase_test_enable !== scan_enable)
      report("polyphase", "test enable", polyphase_test_enable, scan_enable);
    if (peak_test_enable !== scan_enable)
      report("peak", "test enable", peak_test_enable, scan_enable);
`ifdef TXFB_NOTCH_MONITOR
    if (monitor_test_enable !== scan_enable)
      report("monitor", "test enable", monitor_test_enable, scan_enable);
`endif

    if (!reset_n)
      started = 1'b1;
    reset_n_q <= reset_n;
    transform_open_q <= transform_open;
    polyphase_open_q <= polyphase_open;
    peak_open_q <= peak_open;
`ifdef TXFB_NOTCH_MONITOR
    monitor_open_q <= monitor_open;
`endif
  end

endmodule

bind txfb txfb_gate_checker u_gate_checker (
`ifdef TXFB_NOTCH_MONITOR
  .window_end_busy(u_notch_monitor.arrived | u_notch_monitor.running | u_notch_monitor.multiply_valid
                   | u_notch_monitor.product_valid | (u_notch_monitor.extract_step != 3'd0)
                   | (u_notch_monitor.eval_state != 3'd0) | u_notch_monitor.fail_valid
                   | u_notch_monitor.flag_valid),
  .flag_waiting(u_stream.u_response.flag_pending
                | (u_stream.u_response.flag_packet & u_stream.u_response.packet_valid)),
  .monitor_access(u_stream.monitor_write),
  .monitor_enable(u_gate_monitor.enable),
  .monitor_test_enable(u_gate_monitor.test_enable),
`endif
  .clk(clk),
  .reset_n(core_rst_n),
  .scan_enable(scan_enable),
  .burst_active(u_stream.burst_active),
  .symbol_buffered(u_stream.raw_full | u_stream.sym_valid),
  .mapping(u_stream.map_busy),
  .loop_busy(u_peak.loop_busy),
  .blocks_full(|u_peak.buffer_full),
  .coefficient_pending(u_stream.cf_valid),
  .transform_enable(u_gate_transform.enable),
  .transform_test_enable(u_gate_transform.test_enable),
  .polyphase_enable(u_gate_polyphase.enable),
  .polyphase_test_enable(u_gate_polyphase.test_enable),
  .peak_enable(u_gate_peak.enable),
  .peak_test_enable(u_gate_peak.test_enable)
);
