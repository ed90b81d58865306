`timescale 1ns / 1ps

module txfb_transform_tb;

  localparam MAX_SYMBOLS = 64;
  localparam OP_LIMIT = 220;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #3.6 clk = ~clk;

  wire         xl_ready;
  reg          xl_valid = 1'b0;
  reg  [6:0]   xl_index = 7'd0;
  reg  [15:0]  xl_data = 16'd0;
  reg          tf_start = 1'b0;
  reg  [1:0]   tf_op = 2'd0;
  reg  [127:0] tf_mask = 128'd0;
  wire         tf_done;
  reg          u_rd_en = 1'b0;
  reg  [6:0]   u_rd_index = 7'd0;
  wire [31:0]  u_rd_data;
  reg          f_wr_en = 1'b0;
  reg  [5:0]   f_wr_index = 6'd0;
  reg  [31:0]  f_wr_data = 32'd0;

  txfb_transform dut (
    .clk(clk),
    .rst_n(rst_n),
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

  reg [15:0]  x_table [0:MAX_SYMBOLS * 128 - 1];
  reg [15:0]  f_table [0:MAX_SYMBOLS * 128 - 1];
  reg [15:0]  u_table [0:MAX_SYMBOLS * 128 - 1];
  reg [15:0]  u2_table [0:MAX_SYMBOLS * 128 - 1];
  reg [127:0] mask_table [0:MAX_SYMBOLS - 1];

  integer symbol_count;
  integer errors = 0;
  integer reads_checked = 0;
  integer cycle = 0;
  integer worst [0:2];
  integer best [0:2];
  integer seed = 7;
  string  vectors;

  always @(posedge clk) cycle <= cycle + 1;

  // result port check: the pair must be on u_rd_data exactly two cycles after the request
  reg        expect_valid1 = 1'b0;
  reg        expect_valid2 = 1'b0;
  reg [31:0] expect_data1;
  reg [31:0] expect_data2;
  reg [6:0]  expect_index1;
  reg [6:0]  expect_index2;
  integer    expect_base = 0;
  integer    expect_second = 0;

  function [31:0] expected_pair(input integer r);
    if (expect_second)
      expected_pair = {u2_table[expect_base + 127 - r], u2_table[expect_base + r]};
    else
      expected_pair = {u_table[expect_base + 127 - r], u_table[expect_base + r]};
  endfunction

  always @(posedge clk) begin
    if (expect_valid2) begin
      reads_checked = reads_checked + 1;
      if (u_rd_data !== expect_data2) begin
        errors = errors + 1;
        if (errors < 20)
          $display("FAIL: %s r=%0d got %08h expected %08h at cycle %0d",
                   expect_second ? "u'" : "u", expect_index2, u_rd_data, expect_data2, cycle);
      end
    end
    expect_valid2 <= expect_valid1;
    expect_data2 <= expect_data1;
    expect_index2 <= expect_index1;
    expect_valid1 <= u_rd_en;
    expect_data1 <= expected_pair(u_rd_index);
    expect_index1 <= u_rd_index;
  end

  // tf_done must be a single-cycle pulse
  reg done_last = 1'b0;

  always @(posedge clk) begin
    done_last <= tf_done;
    if (tf_done && done_last) begin
      errors = errors + 1;
      $display("FAIL: tf_done longer than one cycle at cycle %0d", cycle);
    end
  end

  task automatic load_symbol(input integer symbol);
    integer k;
    begin
      while (!xl_ready)
        @(negedge clk);
      k = 0;
      while (k < 128) begin
        if (!xl_ready) begin
          errors = errors + 1;
          $display("FAIL: xl_ready fell during the load at index %0d", k);
        end
        if (($random(seed) & 3) != 0 || symbol % 4 == 1) begin
          xl_valid = 1'b1;
          xl_index = k;
          xl_data = x_table[symbol * 128 + k];
          k = k + 1;
        end else begin
          xl_valid = 1'b0;
          xl_index = $random(seed);
          xl_data = $random(seed);
        end
        @(negedge clk);
      end
      xl_valid = 1'b0;
      if (xl_ready) begin
        errors = errors + 1;
        $display("FAIL: xl_ready still high after index 127");
      end
    end
  endtask

  task automatic run_op(input integer operation, input [127:0] mask);
    integer start;
    integer length;
    begin
      repeat (1 + ($random(seed) & 3))
        @(negedge clk);
      tf_start = 1'b1;
      tf_op = operation;
      tf_mask = mask;
      start = cycle;
      @(negedge clk);
      tf_start = 1'b0;
      tf_op = $random(seed);
      while (!tf_done && cycle - start < 1000)
        @(negedge clk);
      length = cycle - start;
      if (!tf_done) begin
        errors = errors + 1;
        $display("FAIL: op %0d timed out", operation);
      end
      if (length > OP_LIMIT) begin
        errors = errors + 1;
        $display("FAIL: op %0d took %0d cycles", operation, length);
      end
      if (length > worst[operation])
        worst[operation] = length;
      if (length < best[operation])
        best[operation] = length;
      @(negedge clk);
      tf_mask = {$random(seed), $random(seed), $random(seed), $random(seed)};
    end
  endtask

  task automatic read_results(input integer symbol, input integer second, input integer dense);
    integer order [0:127];
    integer r;
    integer other;
    integer swap;
    begin
      for (r = 0; r < 128; r = r + 1)
        order[r] = r;
      for (r = 127; r > 0; r = r - 1) begin
        other = {$random(seed)} % (r + 1);
        swap = order[r];
        order[r] = order[other];
        order[other] = swap;
      end
      expect_base = symbol * 128;
      expect_second = second;
      r = 0;
      while (r < 160) begin
        @(negedge clk);
        if (dense || ($random(seed) & 1)) begin
          u_rd_en = 1'b1;
          u_rd_index = r < 128 ? order[r] : $random(seed);
          r = r + 1;
        end else begin
          u_rd_en = 1'b0;
          u_rd_index = $random(seed);
        end
      end
      @(negedge clk);
      u_rd_en = 1'b0;
      repeat (3)
        @(negedge clk);
    end
  endtask

  task automatic write_fold(input integer symbol);
    integer order [0:63];
    integer m;
    integer other;
    integer swap;
    begin
      for (m = 0; m < 64; m = m + 1)
        order[m] = m;
      for (m = 63; m > 0; m = m - 1) begin
        other = {$random(seed)} % (m + 1);
        swap = order[m];
        order[m] = order[other];
        order[other] = swap;
      end
      m = 0;
      while (m < 64) begin
        @(negedge clk);
        if (symbol % 2 == 0 || ($random(seed) & 1)) begin
          f_wr_en = 1'b1;
          f_wr_index = order[m];
          f_wr_data = {f_table[symbol * 128 + 127 - order[m]], f_table[symbol * 128 + order[m]]};
          m = m + 1;
        end else begin
          f_wr_en = 1'b0;
          f_wr_index = $random(seed);
          f_wr_data = $random(seed);
        end
      end
      @(negedge clk);
      f_wr_en = 1'b0;
    end
  endtask

  integer symbol;
  integer operation;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("FAIL: +vectors=<directory> missing");
      $finish;
    end
    if (!$value$plusargs("symbols=%d", symbol_count))
      symbol_count = 16;
    if (symbol_count > MAX_SYMBOLS) begin
      $display("FAIL: at most %0d symbols", MAX_SYMBOLS);
      $finish;
    end
    $readmemh({vectors, "/x.hex"}, x_table, 0, symbol_count * 128 - 1);
    $readmemh({vectors, "/f.hex"}, f_table, 0, symbol_count * 128 - 1);
    $readmemh({vectors, "/u.hex"}, u_table, 0, symbol_count * 128 - 1);
    $readmemh({vectors, "/u2.hex"}, u2_table, 0, symbol_count * 128 - 1);
    $readmemh({vectors, "/mask.hex"}, mask_table, 0, symbol_count - 1);
    if (^u2_table[symbol_count * 128 - 1] === 1'bx || ^mask_table[symbol_count - 1] === 1'bx) begin
      $display("FAIL: vector files shorter than %0d symbols", symbol_count);
      $finish;
    end
    for (operation = 0; operation < 3; operation = operation + 1) begin
      worst[operation] = 0;
      best[operation] = 1 << 30;
    end

    repeat (5)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (2)
      @(negedge clk);
    if (!xl_ready) begin
      errors = errors + 1;
      $display("FAIL: xl_ready low after reset");
    end

    load_symbol(0);
    for (symbol = 0; symbol < symbol_count; symbol = symbol + 1) begin
      run_op(0, 128'd0);
      fork
        read_results(symbol, 0, symbol % 2);
        write_fold(symbol);
      join
      run_op(1, mask_table[symbol]);
      // the next symbol loads as soon as xl_ready rises, while u' is read
      fork
        begin
          run_op(2, 128'd0);
          if (!xl_ready) begin
            errors = errors + 1;
            $display("FAIL: xl_ready low after op 2");
          end
          read_results(symbol, 1, symbol % 2);
        end
        if (symbol + 1 < symbol_count)
          load_symbol(symbol + 1);
      join
    end

    for (operation = 0; operation < 3; operation = operation + 1)
      $display("op %0d: %0d to %0d cycles from tf_start to tf_done", operation, best[operation], worst[operation]);
    $display("%0d symbols, %0d result reads checked", symbol_count, reads_checked);
    if (errors == 0 && reads_checked >= symbol_count * 2 * 160)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL: simulation timeout");
    $finish;
  end

endmodule
