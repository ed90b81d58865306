`timescale 1ns / 1ps

module txfb_loop_tb;

  parameter MAC_LANES = 4;
  parameter VECTOR_DIR = "build/loop";
  parameter MAX_SYMBOLS = 64;
  parameter FIFO_DEPTH = 8;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #3.636 clk = ~clk;

  // stream side
  reg          sym_valid = 1'b0;
  reg          sym_flush = 1'b0;
  reg  [127:0] sym_mask = 128'd0;
  reg  [14:0]  clip_level = 15'd0;
  wire         sym_take;

  reg          cf_valid = 1'b0;
  reg          cf_write = 1'b0;
  reg  [8:0]   cf_addr = 9'd0;
  reg  [15:0]  cf_wdata = 16'd0;
  wire         cf_done;
  wire [15:0]  cf_rdata;

  // engine side
  wire         tf_start;
  wire [1:0]   tf_op;
  wire [127:0] tf_mask;
  reg          tf_done = 1'b0;
  wire         f_wr_en;
  wire [5:0]   f_wr_index;
  wire [31:0]  f_wr_data;
  wire         u_rd_en;
  wire [6:0]   u_rd_index;
  reg  [31:0]  u_rd_data;

  // fifo side
  wire         fifo_wr_en;
  wire [11:0]  fifo_wr_data;
  wire         fifo_full;

  wire         loop_busy;
  wire         drain_busy;
  wire [15:0]  symbol_cycles;
  wire [31:0]  symbol_count;

  // between the units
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

  txfb_peak u_peak (
    .clk(clk),
    .rst_n(rst_n),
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

  txfb_polyphase #(
    .MAC_LANES(MAC_LANES)
  ) u_polyphase (
    .clk(clk),
    .rst_n(rst_n),
    .u_rd_en(u_rd_en),
    .u_rd_index(u_rd_index),
    .u_rd_data(u_rd_data),
    .cf_valid(cf_valid),
    .cf_write(cf_write),
    .cf_addr(cf_addr),
    .cf_wdata(cf_wdata),
    .cf_done(cf_done),
    .cf_rdata(cf_rdata),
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

  // vectors
  reg [15:0]  taps [0:511];
  reg [16:0]  ctrl_mem [0:MAX_SYMBOLS-1];
  reg [127:0] mask_mem [0:MAX_SYMBOLS-1];
  reg [15:0]  u_mem [0:MAX_SYMBOLS*128-1];
  reg [15:0]  f_mem [0:MAX_SYMBOLS*128-1];
  reg [15:0]  u2_mem [0:MAX_SYMBOLS*128-1];
  reg [11:0]  dac_mem [0:MAX_SYMBOLS*128-1];
  integer     symbols;
  integer     errors = 0;

  task automatic fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, what);
      end
    end
  endtask

  // engine stand-in: results of the model, f checked against the model at op 1
  integer     engine_symbol = -1;
  integer     engine_wait = 0;
  reg         engine_busy = 1'b0;
  reg  [1:0]  engine_op = 2'd0;
  reg  [15:0] engine_u [0:127];
  reg  [63:0] f_written = 64'd0;
  reg  [15:0] f_seen [0:127];
  reg         rd_pending = 1'b0;
  reg  [6:0]  rd_pending_index = 7'd0;
  integer     engine_fast = 0;
  integer     k;

  always @(posedge clk) begin
    tf_done <= 1'b0;
    rd_pending <= u_rd_en;
    rd_pending_index <= u_rd_index;
    if (rd_pending) begin
      u_rd_data <= {engine_u[127 - rd_pending_index], engine_u[rd_pending_index]};
    end else begin
      u_rd_data <= 32'bx;
    end
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_wait <= 0;
    end else begin
      if (u_rd_en && engine_busy) begin
        fail("u read during a transform");
      end
      if (u_rd_en && u_rd_index > 7'd63) begin
        fail("u read index above 63");
      end
      if (f_wr_en) begin
        if (engine_busy) begin
          fail("f write during a transform");
        end
        f_written[f_wr_index] <= 1'b1;
        f_seen[f_wr_index] <= f_wr_data[15:0];
        f_seen[127 - f_wr_index] <= f_wr_data[31:16];
      end
      if (tf_start) begin
        if (engine_busy) begin
          fail("tf_start while the engine is busy");
        end
        engine_busy <= 1'b1;
        engine_op <= tf_op;
        engine_wait <= engine_fast ? 30 + ($urandom % 40) : 220;
        if (tf_op == 2'd0) begin
          engine_symbol = engine_symbol + 1;
          f_written <= 64'd0;
        end
        if (tf_op == 2'd1) begin
          if (f_written !== {64{1'b1}}) begin
            fail($sformatf("symbol %0d: op 1 before all f pairs were written", engine_symbol));
          end
          for (k = 0; k < 128; k = k + 1) begin
            if (f_seen[k] !== f_mem[engine_symbol*128 + k]) begin
              fail($sformatf("symbol %0d: f[%0d] = %0d, model %0d", engine_symbol, k,
                             $signed(f_seen[k]), $signed(f_mem[engine_symbol*128 + k])));
            end
          end
          if (tf_mask !== mask_mem[engine_symbol]) begin
            fail($sformatf("symbol %0d: tf_mask differs", engine_symbol));
          end
        end
        if (tf_op == 2'd3) begin
          fail("tf_op 3");
        end
      end else if (engine_busy) begin
        if (engine_wait > 1) begin
          engine_wait <= engine_wait - 1;
        end else begin
          engine_busy <= 1'b0;
          tf_done <= 1'b1;
          for (k = 0; k < 128; k = k + 1) begin
            if (engine_op == 2'd0) begin
              engine_u[k] <= u_mem[engine_symbol*128 + k];
            end else if (engine_op == 2'd2) begin
              engine_u[k] <= u2_mem[engine_symbol*128 + k];
            end else begin
              engine_u[k] <= 16'bx;
            end
          end
        end
      end
    end
  end

  // dac fifo: drained every nine cycles, with stalls
  integer fifo_count = 0;
  integer fifo_slot = 0;
  integer fifo_stall = 0;
  integer dac_index = 0;
  reg     fifo_force_full = 1'b0;

  assign fifo_full = (fifo_count >= FIFO_DEPTH) || fifo_force_full;

  always @(posedge clk) begin
    if (fifo_wr_en === 1'b1) begin
      if (fifo_full) begin
        fail("fifo write while full");
      end
      if (fifo_wr_data !== dac_mem[dac_index]) begin
        fail($sformatf("dac sample %0d (symbol %0d, r %0d) = %0d, model %0d", dac_index,
                       dac_index / 128, dac_index % 128, $signed(fifo_wr_data),
                       $signed(dac_mem[dac_index])));
      end
      dac_index = dac_index + 1;
    end
    fifo_slot = (fifo_slot + 1) % 9;
    if (fifo_stall > 0) begin
      fifo_stall = fifo_stall - 1;
    end else if ($urandom % 2000 == 0) begin
      fifo_stall = 200 + $urandom % 400;
    end
    fifo_count = fifo_count + ((fifo_wr_en === 1'b1) ? 1 : 0) - ((fifo_slot == 0 && fifo_count > 0 && fifo_stall == 0) ? 1 : 0);
    fifo_force_full <= ($urandom % 500 == 0) ? 1'b1 : (fifo_force_full && ($urandom % 4 != 0));
  end

  // the tail memories have no collision logic
  always @(posedge clk) begin
    if (u_polyphase.u_tail0.rd_en && u_polyphase.u_tail0.wr_en
        && u_polyphase.u_tail0.rd_addr == u_polyphase.u_tail0.wr_addr) begin
      fail("u_tail0 read and write of one address");
    end
    if (u_polyphase.u_tail1.rd_en && u_polyphase.u_tail1.wr_en
        && u_polyphase.u_tail1.rd_addr == u_polyphase.u_tail1.wr_addr) begin
      fail("u_tail1 read and write of one address");
    end
  end

  // pass lengths
  integer pass_a_cycles = 0;
  integer pass_b_cycles = 0;
  integer pass_a_max = 0;
  integer pass_b_max = 0;
  reg     in_pass_a = 1'b0;
  reg     in_pass_b = 1'b0;
  integer drain_reads = 0;
  integer last_drain = -100;
  integer cycle = 0;
  integer late_t2_reads = 0;
  integer buffer_waits = 0;
  integer full_waits = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (u_polyphase.t2_late === 1'b1) begin
      late_t2_reads = late_t2_reads + 1;
    end
    if (sym_valid && !loop_busy && u_peak.buffer_full === 2'b11) begin
      buffer_waits = buffer_waits + 1;
    end
    if (fifo_full && u_peak.sample_valid === 1'b1) begin
      full_waits = full_waits + 1;
    end
    if (drain_rd_en === 1'b1) begin
      if (cycle - last_drain < 8) begin
        fail("drain reads closer than 8 cycles");
      end
      last_drain = cycle;
      drain_reads = drain_reads + 1;
    end
    if (pass_start && !pass_b) begin
      in_pass_a <= 1'b1;
      pass_a_cycles = 0;
    end else if (in_pass_a && tf_start) begin
      in_pass_a <= 1'b0;
      if (pass_a_cycles > pass_a_max) begin
        pass_a_max = pass_a_cycles;
      end
    end else if (in_pass_a) begin
      pass_a_cycles = pass_a_cycles + 1;
    end
    if (pass_start && pass_b) begin
      in_pass_b <= 1'b1;
      pass_b_cycles = 0;
    end else if (in_pass_b) begin
      pass_b_cycles = pass_b_cycles + 1;
      if (pass_b_done) begin
        in_pass_b <= 1'b0;
        if (pass_b_cycles > pass_b_max) begin
          pass_b_max = pass_b_cycles;
        end
      end
    end
  end

  task automatic coefficient(input bit write, input integer index, input [15:0] value,
                             output [15:0] result);
    begin
      @(negedge clk);
      cf_valid = 1'b1;
      cf_write = write;
      cf_addr = index[8:0];
      cf_wdata = value;
      @(posedge clk);
      while (!cf_done) begin
        @(posedge clk);
      end
      result = cf_rdata;
      @(negedge clk);
      cf_valid = 1'b0;
    end
  endtask

  task automatic core_reset;
    begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  integer     s;
  integer     n;
  integer     order [0:511];
  integer     swap;
  integer     pick;
  integer     count_after_reset;
  reg  [15:0] readback;
  integer     timeout;

  initial begin
    if (!$value$plusargs("engine_fast=%d", engine_fast)) begin
      engine_fast = 0;
    end
    if ($test$plusargs("dump")) begin
      $dumpfile({VECTOR_DIR, "/../loop_tb.vcd"});
      $dumpvars(0, txfb_loop_tb);
    end
    $readmemh({VECTOR_DIR, "/taps.hex"}, taps);
    $readmemh({VECTOR_DIR, "/ctrl.hex"}, ctrl_mem);
    $readmemh({VECTOR_DIR, "/mask.hex"}, mask_mem);
    $readmemh({VECTOR_DIR, "/u.hex"}, u_mem);
    $readmemh({VECTOR_DIR, "/f.hex"}, f_mem);
    $readmemh({VECTOR_DIR, "/u2.hex"}, u2_mem);
    $readmemh({VECTOR_DIR, "/dac.hex"}, dac_mem);
    symbols = 0;
    while (symbols < MAX_SYMBOLS && ctrl_mem[symbols] !== 17'bx) begin
      symbols = symbols + 1;
    end
    if (symbols == 0 || taps[511] === 16'bx || dac_mem[symbols*128 - 1] === 12'bx) begin
      $display("FAIL: vectors missing in %s", VECTOR_DIR);
      $finish;
    end

    core_reset();
    repeat (4) @(negedge clk);

    // taps in random order, so that every write merges into a word already holding others
    for (n = 0; n < 512; n = n + 1) begin
      order[n] = n;
    end
    for (n = 511; n > 0; n = n - 1) begin
      pick = $urandom % (n + 1);
      swap = order[n];
      order[n] = order[pick];
      order[pick] = swap;
    end
    for (n = 0; n < 512; n = n + 1) begin
      coefficient(1'b1, order[n], taps[order[n]], readback);
    end
    for (n = 0; n < 512; n = n + 1) begin
      coefficient(1'b0, n, 16'd0, readback);
      if (readback !== taps[n]) begin
        fail($sformatf("tap %0d reads %h, wrote %h", n, readback, taps[n]));
      end
    end

    count_after_reset = 0;
    for (s = 0; s < symbols; s = s + 1) begin
      if (ctrl_mem[s][16]) begin
        timeout = 0;
        while ((loop_busy || drain_busy || fifo_count != 0 || sym_valid) && timeout < 100000) begin
          @(negedge clk);
          timeout = timeout + 1;
        end
        if (symbol_count != count_after_reset) begin
          fail($sformatf("symbol_count %0d before reset, expected %0d", symbol_count, count_after_reset));
        end
        core_reset();
        count_after_reset = 0;
        if (symbol_count != 0 || symbol_cycles != 0 || loop_busy || drain_busy) begin
          fail("status not cleared by the core reset");
        end
        // a coefficient survives the core reset
        coefficient(1'b0, 300, 16'd0, readback);
        if (readback !== taps[300]) begin
          fail("tap 300 lost in the core reset");
        end
      end
      if (ctrl_mem[s][14:0] != clip_level) begin
        while (loop_busy || sym_valid) begin
          @(negedge clk);
        end
      end
      @(negedge clk);
      clip_level = ctrl_mem[s][14:0];
      sym_flush = ctrl_mem[s][15];
      sym_mask = mask_mem[s];
      sym_valid = 1'b1;
      @(posedge clk);
      while (!sym_take) begin
        @(posedge clk);
      end
      @(negedge clk);
      sym_valid = 1'b0;
      sym_mask = {128{1'bx}};
      count_after_reset = count_after_reset + 1;
    end

    timeout = 0;
    while (dac_index < symbols*128 && timeout < 200000) begin
      @(negedge clk);
      timeout = timeout + 1;
    end
    repeat (20) @(negedge clk);
    if (dac_index != symbols*128) begin
      fail($sformatf("%0d of %0d dac samples", dac_index, symbols*128));
    end
    if (symbol_count != count_after_reset) begin
      fail($sformatf("symbol_count %0d, expected %0d", symbol_count, count_after_reset));
    end
    if (loop_busy || drain_busy) begin
      fail("busy flags still set at the end");
    end
    $display("lanes %0d: symbols %0d, dac samples %0d, drain reads %0d", MAC_LANES, symbols,
             dac_index, drain_reads);
    $display("lanes %0d: pass A %0d cycles, pass B %0d cycles, SYMBOL_CYCLES %0d", MAC_LANES,
             pass_a_max, pass_b_max, symbol_cycles);
    $display("lanes %0d: T2 reads moved by the drain %0d, cycles waiting for a buffer %0d, for the fifo %0d",
             MAC_LANES, late_t2_reads, buffer_waits, full_waits);
    if (!engine_fast && symbol_cycles > 16'd1126) begin
      fail("SYMBOL_CYCLES above the 1126 cycles of a symbol");
    end
    if (MAC_LANES >= 4 && (pass_a_max > 140 || pass_b_max > 140)) begin
      fail("a pass above 140 cycles");
    end
    if (late_t2_reads == 0 || buffer_waits == 0 || full_waits == 0) begin
      fail("a drain collision, a buffer wait or a full fifo was never seen");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
