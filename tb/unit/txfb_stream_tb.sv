`timescale 1ns/1ps

module txfb_stream_tb;

  localparam real CLK_HALF = 3.63635;
  localparam real DAC_HALF = 32.0;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_RESPONSES = 1024;
  localparam int MAX_SYMBOLS = 64;

  logic clk = 1'b0;
  logic dac_clk = 1'b0;
  logic rst_n = 1'b1;
  logic dac_rst_n = 1'b1;
  logic dac_checks = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(17.3);
    forever #(DAC_HALF) dac_clk = ~dac_clk;
  end

  integer errors = 0;
  integer seed = 32'h7a11;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // resets and clock gates as in the top
  wire core_rst_n;
  wire dac_core_rst_n;

  txfb_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  txfb_reset_sync u_dac_reset_sync (
    .clk(dac_clk),
    .rst_n_in(dac_rst_n),
    .test_mode(1'b0),
    .rst_n_out(dac_core_rst_n)
  );

  logic [31:0]  s_axis_tdata = 32'd0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  wire          s_axis_tready;
  wire  [7:0]   m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic         xl_ready;
  wire          xl_valid;
  wire  [6:0]   xl_index;
  wire  [15:0]  xl_data;
  wire          sym_valid;
  logic         sym_take;
  wire          sym_flush;
  wire  [127:0] sym_mask;
  wire          cf_valid;
  wire          cf_write;
  wire  [8:0]   cf_addr;
  wire  [15:0]  cf_wdata;
  logic         cf_done;
  logic [15:0]  cf_rdata;
  wire  [14:0]  clip_level;
  logic         loop_busy;
  logic         drain_busy = 1'b0;
  wire          burst_active;
  wire          transform_enable;
  wire          polyphase_enable;
  wire          peak_enable;
  wire          transform_clk;
  wire          polyphase_clk;
  wire          peak_clk;

  txfb_clock_control u_clock_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .burst_active(burst_active),
    .loop_busy(loop_busy),
    .drain_busy(drain_busy),
    .coefficient_pending(cf_valid),
    .transform_enable(transform_enable),
    .polyphase_enable(polyphase_enable),
    .peak_enable(peak_enable)
  );

  txfb_clock_gate u_gate_transform (
    .clk(clk),
    .enable(transform_enable),
    .test_enable(1'b0),
    .gated_clk(transform_clk)
  );

  txfb_clock_gate u_gate_polyphase (
    .clk(clk),
    .enable(polyphase_enable),
    .test_enable(1'b0),
    .gated_clk(polyphase_clk)
  );

  txfb_clock_gate u_gate_peak (
    .clk(clk),
    .enable(peak_enable),
    .test_enable(1'b0),
    .gated_clk(peak_clk)
  );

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
    .symbol_cycles(16'h0123),
    .symbol_count(32'h89abcdef),
    .transform_enable(transform_enable),
    .burst_active(burst_active)
  );

  // vectors
  logic [35:0]  beats [0:MAX_BEATS-1];
  logic [8:0]   responses [0:MAX_RESPONSES-1];
  logic [15:0]  symbol_x [0:MAX_SYMBOLS*128-1];
  logic [131:0] symbol_mask [0:MAX_SYMBOLS-1];
  logic [31:0]  counts [0:2];

  initial begin
    $readmemh("beats.hex", beats);
    $readmemh("responses.hex", responses);
    $readmemh("symbol_x.hex", symbol_x);
    $readmemh("symbol_mask.hex", symbol_mask);
    $readmemh("counts.hex", counts);
  end

  // transform stand-in, on its gated clock
  logic [15:0] loaded_x [0:127];
  logic [7:0]  load_next;
  logic        raise_ready;

  always @(posedge transform_clk) begin
    if (!core_rst_n) begin
      xl_ready <= 1'b1;
      load_next <= 8'd0;
    end else begin
      if (xl_valid) begin
        if (!xl_ready) begin
          fail("xl_valid while xl_ready is low");
        end
        if ({1'b0, xl_index} != load_next) begin
          fail($sformatf("xl_index %0d, expected %0d", xl_index, load_next));
        end
        loaded_x[xl_index] <= xl_data;
        load_next <= (xl_index == 7'd127) ? 8'd0 : load_next + 8'd1;
        if (xl_index == 7'd127) begin
          xl_ready <= 1'b0;
        end
      end
      if (raise_ready) begin
        xl_ready <= 1'b1;
      end
    end
  end

  // peak-reduction stand-in: take, check the symbol, hold the loop busy
  integer symbols_seen = 0;
  integer check_symbols = 1;
  integer loop_left = 0;
  integer ready_at = 0;

  always @(posedge peak_clk) begin
    if (!core_rst_n) begin
      sym_take <= 1'b0;
      loop_busy <= 1'b0;
      raise_ready <= 1'b0;
      loop_left = 0;
    end else begin
      sym_take <= 1'b0;
      raise_ready <= 1'b0;
      if (loop_left > 0) begin
        loop_left = loop_left - 1;
        if (loop_left == ready_at) begin
          raise_ready <= 1'b1;
        end
        if (loop_left == 0) begin
          loop_busy <= 1'b0;
        end
      end else if (sym_valid && !sym_take && ($random(seed) & 3) == 0) begin
        sym_take <= 1'b1;
        loop_busy <= 1'b1;
        loop_left = 150 + ($random(seed) & 511);
        ready_at = loop_left / 2;
        if (load_next != 8'd0 || xl_ready) begin
          fail("sym_valid before the symbol was loaded");
        end
        if (check_symbols) begin
          check_symbol();
        end
        symbols_seen = symbols_seen + 1;
      end
    end
  end

  task automatic check_symbol();
    logic [131:0] expected;
    integer k;
    integer bad;
    expected = symbol_mask[symbols_seen];
    bad = 0;
    if (symbols_seen >= counts[2]) begin
      fail($sformatf("symbol %0d beyond the expected %0d", symbols_seen, counts[2]));
    end else begin
      if (sym_flush !== expected[128]) begin
        fail($sformatf("symbol %0d flush %0d, expected %0d", symbols_seen, sym_flush, expected[128]));
      end
      if (sym_mask !== expected[127:0]) begin
        fail($sformatf("symbol %0d mask %h, expected %h", symbols_seen, sym_mask, expected[127:0]));
      end
      for (k = 0; k < 128; k = k + 1) begin
        if (loaded_x[k] !== symbol_x[symbols_seen * 128 + k] && bad < 4) begin
          bad = bad + 1;
          fail($sformatf("symbol %0d X[%0d] %h, expected %h", symbols_seen, k, loaded_x[k], symbol_x[symbols_seen * 128 + k]));
        end
      end
    end
  endtask

  // polyphase stand-in: coefficient memory behind the configuration port, which
  // waits for cf_valid to drop after cf_done as the polyphase unit does
  logic [15:0] taps [0:511];
  integer tap_wait = 0;
  logic tap_release = 1'b0;

  always @(posedge polyphase_clk) begin
    if (!core_rst_n) begin
      cf_done <= 1'b0;
      tap_wait = 0;
      tap_release <= 1'b0;
    end else begin
      cf_done <= 1'b0;
      if (tap_release) begin
        tap_release <= cf_valid;
      end else if (tap_wait > 0) begin
        tap_wait = tap_wait - 1;
        if (tap_wait == 0) begin
          cf_done <= 1'b1;
          tap_release <= 1'b1;
          if (cf_write) begin
            taps[cf_addr] <= cf_wdata;
          end
          cf_rdata <= taps[cf_addr];
        end
      end else if (cf_valid && !cf_done) begin
        tap_wait = 3;
      end
    end
  end

  // configuration must wait for an idle loop
  always @(posedge clk) begin
    if (core_rst_n && (loop_busy || sym_valid || u_stream.map_busy)) begin
      if (u_stream.tonemap_write_enable || cf_valid || u_stream.page_switch) begin
        fail("configuration access while the loop is busy");
      end
    end
  end

  // response monitor with random back-pressure
  integer responses_seen = 0;
  integer check_responses = 1;
  logic [7:0] last_bytes [0:4];
  integer response_bytes = 0;
  integer packets_done = 0;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (response_bytes < 5) begin
        last_bytes[response_bytes] = m_axis_tdata;
      end
      response_bytes = m_axis_tlast ? 0 : response_bytes + 1;
      if (m_axis_tlast) begin
        packets_done = packets_done + 1;
      end
      if (check_responses) begin
        if (responses_seen >= counts[1]) begin
          fail("unexpected response byte");
        end else if ({m_axis_tlast, m_axis_tdata} !== responses[responses_seen]) begin
          fail($sformatf("response byte %0d %h, expected %h", responses_seen, {m_axis_tlast, m_axis_tdata}, responses[responses_seen]));
        end
        responses_seen = responses_seen + 1;
      end
    end
    m_axis_tready <= ($random(seed) & 3) != 0;
  end

  // beat driver with random gaps
  task automatic send_beat(input logic user, input logic last, input logic [31:0] data);
    while (($random(seed) & 3) == 0) begin
      @(posedge clk);
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tdata <= data;
    @(posedge clk);
    while (!s_axis_tready) begin
      @(posedge clk);
    end
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic send_vectors();
    integer i;
    for (i = 0; i < counts[0]; i = i + 1) begin
      send_beat(beats[i][33], beats[i][32], beats[i][31:0]);
    end
  endtask

  task automatic wait_idle();
    integer quiet;
    quiet = 0;
    while (quiet < 50) begin
      @(posedge clk);
      if (loop_busy || sym_valid || u_stream.map_busy || u_stream.raw_full || u_stream.flush_count != 0
          || m_axis_tvalid || u_stream.state != 3'd0 || u_stream.skid_count != 0) begin
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    integer packets_before;
    packets_before = packets_done;
    send_beat(1'b1, 1'b1, {8'h20, 8'h00, address});
    while (packets_done == packets_before) begin
      @(posedge clk);
    end
    @(posedge clk);
    value = {last_bytes[4], last_bytes[3], last_bytes[2], last_bytes[1]};
    if (last_bytes[0] !== 8'h01) begin
      fail("response type");
    end
  endtask

  // DAC FIFO with its own writer and reader checks
  logic        fifo_write = 1'b0;
  logic [11:0] fifo_data = 12'd0;
  logic        fifo_writer_on = 1'b0;
  wire         fifo_full;
  wire  [11:0] dac_sample;
  wire         dac_sample_valid;

  txfb_dac_fifo u_dac_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_en(fifo_write),
    .wr_data(fifo_data),
    .full(fifo_full),
    .dac_clk(dac_clk),
    .dac_rst_n(dac_core_rst_n),
    .dac_sample(dac_sample),
    .dac_sample_valid(dac_sample_valid)
  );

  integer fifo_written = 0;
  integer fifo_read = 0;
  integer fifo_first_after_flush = -1;
  integer fifo_expect_next = 0;
  integer fifo_resync = 0;
  integer full_cycles = 0;
  integer fifo_blocked_seen = 0;

  always @(posedge clk) begin
    if (!u_dac_fifo.write_run) begin
      fifo_blocked_seen = 1;
    end
    if (fifo_write && !fifo_full && core_rst_n) begin
      if (fifo_first_after_flush < 0 && fifo_blocked_seen) begin
        fifo_first_after_flush = fifo_data;
      end
      fifo_written = fifo_written + 1;
      fifo_data <= fifo_data + 12'd1;
    end
    if (fifo_full) begin
      full_cycles = full_cycles + 1;
    end
    fifo_write <= fifo_writer_on && core_rst_n && (($random(seed) & 1) == 0);
  end

  always @(posedge dac_clk) begin
    if (dac_sample_valid) begin
      if (fifo_resync && fifo_first_after_flush < 0 && dac_sample === fifo_expect_next[11:0]) begin
        // still a sample presented before the reset reached the read side
      end else if (fifo_resync) begin
        if (dac_sample !== fifo_first_after_flush[11:0]) begin
          fail($sformatf("first sample after a flush %0d, expected %0d", dac_sample, fifo_first_after_flush));
        end
        fifo_resync = 0;
      end else if (dac_sample !== fifo_expect_next[11:0]) begin
        fail($sformatf("DAC sample %0d, expected %0d", dac_sample, fifo_expect_next));
      end
      fifo_expect_next = dac_sample + 1;
      fifo_read = fifo_read + 1;
    end else if (dac_checks && dac_sample !== 12'd0) begin
      fail("dac_sample not zero while not valid");
    end
  end

  // a flush loses what the FIFO holds; the next sample is the first one written after it
  task automatic expect_flush();
    fifo_resync = 1;
    fifo_first_after_flush = -1;
    fifo_blocked_seen = 0;
  endtask

  task automatic check_dac_quiet(input integer edges);
    integer i;
    for (i = 0; i < edges; i = i + 1) begin
      @(posedge dac_clk);
      #1;
      if (dac_sample_valid) begin
        fail("dac_sample_valid high during a reset");
      end
    end
  endtask

  task automatic core_reset_pulse(input real length);
    real fall;
    rst_n <= 1'b0;
    fall = $realtime;
    expect_flush();
    #0.1;
    if (s_axis_tready || m_axis_tvalid) begin
      fail("port handshake not forced low by the core reset");
    end
    // valid must be low once three DAC cycles have passed
    #(3.0 * 2.0 * DAC_HALF - 0.1);
    if (dac_sample_valid) begin
      fail("dac_sample_valid still high three DAC cycles after the core reset");
    end
    #(length - 3.0 * 2.0 * DAC_HALF);
    rst_n <= 1'b1;
  endtask

  real dac_reset_fall;
  real ack_seen;
  always @(posedge u_dac_fifo.flush_ack) begin
    ack_seen = $realtime;
  end

  task automatic dac_reset_pulse(input real length, input integer alone);
    real release_time;
    real unblocked;
    dac_rst_n <= 1'b0;
    dac_reset_fall = $realtime;
    expect_flush();
    #(length);
    if (alone && (ack_seen < dac_reset_fall || ack_seen - dac_reset_fall > length)) begin
      fail("flush handshake not acknowledged within the reset");
    end
    if (!fifo_full) begin
      fail("FIFO write side not full during the DAC reset");
    end
    dac_rst_n <= 1'b1;
    release_time = $realtime;
    while (fifo_full) begin
      @(posedge clk);
    end
    unblocked = $realtime;
    $display("FIGURE dac_reset_release_to_write_ns %0.1f", unblocked - release_time);
  endtask

  // watchdog
  initial begin
    #(4000000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;
    integer cycles;
    integer i;

    // release both resets, the stream takes beats from the third edge on
    #(1);
    rst_n <= 1'b0;
    dac_rst_n <= 1'b0;
    #(600);
    dac_rst_n <= 1'b1;
    dac_checks <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    if (!s_axis_tready) begin
      fail("s_axis_tready low in the first cycle after the synchronized reset");
    end

    // packets, pages, mapping and responses from the model
    send_vectors();
    cycles = 0;
    while ((responses_seen < counts[1] || symbols_seen < counts[2]) && cycles < 200000) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    wait_idle();
    if (responses_seen != counts[1]) begin
      fail($sformatf("%0d response bytes, expected %0d", responses_seen, counts[1]));
    end
    if (symbols_seen != counts[2]) begin
      fail($sformatf("%0d symbols, expected %0d", symbols_seen, counts[2]));
    end
    if (burst_active) begin
      fail("burst_active high after the flush");
    end
    if (clip_level !== 15'h2345) begin
      fail($sformatf("clip_level %h", clip_level));
    end
    $display("vectors: %0d beats, %0d response bytes, %0d symbols", counts[0], responses_seen, symbols_seen);

    // status during a burst
    check_responses = 0;
    check_symbols = 0;
    for (i = 0; i < 16; i = i + 1) begin
      send_beat(1'b0, i == 15, 32'h76543210);
    end
    while (!loop_busy) begin
      @(posedge clk);
    end
    read_register(16'h0004, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS %h during a burst", value));
    end
    wait_idle();
    drain_busy <= 1'b1;
    read_register(16'h0004, value);
    if (value[2] !== 1'b1 || value[0] !== 1'b0) begin
      fail($sformatf("STATUS %h while draining", value));
    end
    drain_busy <= 1'b0;

    // FIFO: plain traffic with the write side mostly full
    fifo_writer_on <= 1'b1;
    expect_flush();
    #(20000);
    if (fifo_read < 250) begin
      fail($sformatf("only %0d DAC samples in 20 us", fifo_read));
    end
    if (full_cycles == 0) begin
      fail("FIFO never full");
    end

    // core reset alone in mid-traffic, at the minimum length and at odd phases
    for (i = 0; i < 4; i = i + 1) begin
      #(1000 + 7 * i + 0.9 * i);
      core_reset_pulse(512.0 + 3.1 * i);
      #(3000);
    end

    // DAC reset alone, then both together
    for (i = 0; i < 4; i = i + 1) begin
      #(1000 + 11 * i + 0.7 * i);
      dac_reset_pulse(512.0 + 5.3 * i, 1);
      #(3000);
    end
    #(1013.3);
    fork
      core_reset_pulse(520.0);
      dac_reset_pulse(512.0, 0);
    join
    #(5000);
    fifo_writer_on <= 1'b0;
    #(3000);
    if (fifo_expect_next[11:0] !== fifo_data || fifo_written < 500) begin
      fail($sformatf("FIFO not drained: next sample %0d, written up to %0d", fifo_expect_next, fifo_data));
    end
    $display("FIGURE fifo_samples_written %0d read %0d", fifo_written, fifo_read);

    // stream after a core reset: registers back to reset values
    read_register(16'h0005, value);
    if (value !== 32'd0) begin
      fail($sformatf("STREAM_ERRORS %h after reset", value));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
