module txfb (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tvalid,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tuser,
  output wire        s_axis_tready,
  output wire [7:0]  m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,
  input  wire        dac_clk,
  input  wire        dac_rst_n,
  output wire [11:0] dac_sample,
  output wire        dac_sample_valid,
  input  wire [7:0]  scan_in,
  input  wire        scan_enable,
  input  wire        test_mode,
  output wire [7:0]  scan_out
);

  // resets
  wire core_rst_n;
  wire dac_core_rst_n;

  txfb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  txfb_reset_sync u_dac_reset_sync (
    .clk(dac_clk),
    .rst_n_in(dac_rst_n),
    .test_mode(test_mode),
    .rst_n_out(dac_core_rst_n)
  );

  // stream unit and transform engine
  wire         xl_ready;
  wire         xl_valid;
  wire [6:0]   xl_index;
  wire [15:0]  xl_data;
  wire         tf_start;
  wire [1:0]   tf_op;
  wire [127:0] tf_mask;
  wire         tf_done;
  wire         u_rd_en;
  wire [6:0]   u_rd_index;
  wire [31:0]  u_rd_data;
  wire         f_wr_en;
  wire [5:0]   f_wr_index;
  wire [31:0]  f_wr_data;

  // stream unit and loop
  wire         sym_valid;
  wire         sym_take;
  wire         sym_flush;
  wire [127:0] sym_mask;
  wire         cf_valid;
  wire         cf_write;
  wire [8:0]   cf_addr;
  wire [15:0]  cf_wdata;
  wire         cf_done;
  wire [15:0]  cf_rdata;
  wire [14:0]  clip_level;
  wire         loop_busy;
  wire         drain_busy;
  wire [15:0]  symbol_cycles;
  wire [31:0]  symbol_count;
  wire         burst_active;

  // polyphase array and peak-reduction unit
  wire         pass_start;
  wire         pass_b;
  wire         out_buffer;
  wire         pass_b_done;
  wire [63:0]  b_data;
  wire [63:0]  e_data;
  wire         w_valid;
  wire [67:0]  w_data;
  wire         drain_rd_en;
  wire         drain_buffer;
  wire [6:0]   drain_index;
  wire [15:0]  drain_data;

  // DAC FIFO write side
  wire         fifo_wr_en;
  wire [11:0]  fifo_wr_data;
  wire         fifo_full;

  // clock gates
  wire transform_enable;
  wire polyphase_enable;
  wire peak_enable;
  wire transform_clk;
  wire polyphase_clk;
  wire peak_clk;

`ifdef TXFB_NOTCH_MONITOR
  // notch-depth monitor
  wire        monitor_enable;
  wire        monitor_clk;
  wire        monitor_busy;
  wire        monitor_fail_valid;
  wire [1:0]  monitor_fail_band;
  wire        monitor_flag_valid;
  wire [3:0]  monitor_flag_bands;
  wire        monitor_flag_waiting;
  wire [3:0]  monitor_band_enable;
  wire [7:0]  monitor_window;
  wire [27:0] monitor_subbands;
  wire [63:0] monitor_thresholds;
  wire        monitor_write;
`endif

  txfb_clock_control u_clock_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .burst_active(burst_active),
    .loop_busy(loop_busy),
    .drain_busy(drain_busy),
    .coefficient_pending(cf_valid),
`ifdef TXFB_NOTCH_MONITOR
    .monitor_busy(monitor_busy),
    .monitor_flag_waiting(monitor_flag_waiting),
    .monitor_write(monitor_write),
    .monitor_enable(monitor_enable),
`endif
    .transform_enable(transform_enable),
    .polyphase_enable(polyphase_enable),
    .peak_enable(peak_enable)
  );

  txfb_clock_gate u_gate_transform (
    .clk(clk),
    .enable(transform_enable),
    .test_enable(scan_enable),
    .gated_clk(transform_clk)
  );

  txfb_clock_gate u_gate_polyphase (
    .clk(clk),
    .enable(polyphase_enable),
    .test_enable(scan_enable),
    .gated_clk(polyphase_clk)
  );

  txfb_clock_gate u_gate_peak (
    .clk(clk),
    .enable(peak_enable),
    .test_enable(scan_enable),
    .gated_clk(peak_clk)
  );

`ifdef TXFB_NOTCH_MONITOR
  txfb_clock_gate u_gate_monitor (
    .clk(clk),
    .enable(monitor_enable),
    .test_enable(scan_enable),
    .gated_clk(monitor_clk)
  );

`endif
  txfb_stream u_stream (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .xl_ready(xl_ready),
    .xl_valid(xl_valid),
    .xl_index(xl_index),
    .xl_data(xl_data),
    .sym_valid(sym_valid),
    .sym_take(sym_take),
    .sym_flush(sym_flush),
    .sym_mask(sym_mask),
    .cf_valid(cf_valid),
    .cf_write(cf_write),
    .cf_addr(cf_addr),
    .cf_wdata(cf_wdata),
    .cf_done(cf_done),
    .cf_rdata(cf_rdata),
    .clip_level(clip_level),
    .loop_busy(loop_busy),
    .drain_busy(drain_busy),
    .symbol_cycles(symbol_cycles),
    .symbol_count(symbol_count),
    .transform_enable(transform_enable),
`ifdef TXFB_NOTCH_MONITOR
    .monitor_fail_valid(monitor_fail_valid),
    .monitor_fail_band(monitor_fail_band),
    .monitor_flag_valid(monitor_flag_valid),
    .monitor_flag_bands(monitor_flag_bands),
    .monitor_band_enable(monitor_band_enable),
    .monitor_window(monitor_window),
    .monitor_subbands(monitor_subbands),
    .monitor_thresholds(monitor_thresholds),
    .monitor_write(monitor_write),
    .monitor_flag_waiting(monitor_flag_waiting),
`endif
    .burst_active(burst_active)
  );

  txfb_transform u_transform (
    .clk(transform_clk),
    .rst_n(core_rst_n),
    .xl_ready(xl_ready),
    .xl_valid(xl_valid),
    .xl_index(xl_index),
    .xl_data(xl_data),
    .tf_start(tf_start),
    .tf_op(tf_op),
    .tf_mask(tf_mask),
    .tf_done(tf_done),
    .u_rd_en(u_rd_en),
    .u_rd_index(u_rd_index),
    .u_rd_data(u_rd_data),
    .f_wr_en(f_wr_en),
    .f_wr_index(f_wr_index),
    .f_wr_data(f_wr_data)
  );

  txfb_polyphase #(
    .MAC_LANES(3)
  ) u_polyphase (
    .clk(polyphase_clk),
    .rst_n(core_rst_n),
    .u_rd_en(u_rd_en),
    .u_rd_index(u_rd_index),
    .u_rd_data(u_rd_data),
    .cf_valid(cf_valid),
    .cf_write(cf_write),
    .cf_addr(cf_addr),
    .cf_wdata(cf_wdata),
    .cf_done(cf_done),
    .cf_rdata(cf_rdata),
    // private to the polyphase array and the peak-reduction unit
    .pass_start(pass_start),
    .pass_b(pass_b),
    .out_buffer(out_buffer),
    .pass_b_done(pass_b_done),
    .b_data(b_data),
    .e_data(e_data),
    .w_valid(w_valid),
    .w_data(w_data),
    .drain_rd_en(drain_rd_en),
    .drain_buffer(drain_buffer),
    .drain_index(drain_index),
    .drain_data(drain_data)
  );

  txfb_peak u_peak (
    .clk(peak_clk),
    .rst_n(core_rst_n),
    .sym_valid(sym_valid),
    .sym_take(sym_take),
    .sym_flush(sym_flush),
    .sym_mask(sym_mask),
    .tf_start(tf_start),
    .tf_op(tf_op),
    .tf_mask(tf_mask),
    .tf_done(tf_done),
    .f_wr_en(f_wr_en),
    .f_wr_index(f_wr_index),
    .f_wr_data(f_wr_data),
    .clip_level(clip_level),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_full(fifo_full),
    .loop_busy(loop_busy),
    .drain_busy(drain_busy),
    .symbol_cycles(symbol_cycles),
    .symbol_count(symbol_count),
    // private to the polyphase array and the peak-reduction unit
    .pass_start(pass_start),
    .pass_b(pass_b),
    .out_buffer(out_buffer),
    .pass_b_done(pass_b_done),
    .b_data(b_data),
    .e_data(e_data),
    .w_valid(w_valid),
    .w_data(w_data),
    .drain_rd_en(drain_rd_en),
    .drain_buffer(drain_buffer),
    .drain_index(drain_index),
    .drain_data(drain_data)
  );

  txfb_dac_fifo u_dac_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .full(fifo_full),
    .dac_clk(dac_clk),
    .dac_rst_n(dac_core_rst_n),
    .dac_sample(dac_sample),
    .dac_sample_valid(dac_sample_valid)
  );

`ifdef TXFB_NOTCH_MONITOR
  // taps the samples that the drain writes into the FIFO
  txfb_notch_monitor u_notch_monitor (
    .clk(monitor_clk),
    .rst_n(core_rst_n),
    .sample_valid(fifo_wr_en),
    .sample(fifo_wr_data),
    .symbol_take(sym_take),
    .symbol_flush(sym_flush),
    .band_enable(monitor_band_enable),
    .window_symbols(monitor_window),
    .band_subband(monitor_subbands),
    .band_threshold(monitor_thresholds),
    .busy(monitor_busy),
    .fail_valid(monitor_fail_valid),
    .fail_band(monitor_fail_band),
    .flag_valid(monitor_flag_valid),
    .flag_bands(monitor_flag_bands)
  );

`endif
  // driven by the scan chains once the flow inserts them
  assign scan_out = 8'd0;

endmodule
