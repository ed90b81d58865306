`timescale 1ns/10ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer PERIOD = 40;
  localparam integer SEARCH = 2048;
  localparam integer HISTORY = 5 * SEARCH;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  reg [CHAINS-1:0] sent [0:HISTORY-1];
  integer length [CHAINS];
  integer second_length [CHAINS];
  integer errors [CHAINS];
  reg [31:0] source [CHAINS];
  reg [CHAINS-1:0] value;
  reg [CHAINS-1:0] seen;
  reg [CHAINS-1:0] selected;
  reg [CHAINS-1:0] ones_seen = '0;
  integer cycle;
  integer marker;
  integer longest;
  integer measured;
  integer chain;
  integer last;
  real mean;
  bit waiting;
  bit failed;

  always #(PERIOD / 2) clk = ~clk;

  // both clocks come from the same edge in shift
  txfb dut (
    .clk(clk),
    .dac_clk(clk),
    .rst_n(rst_n),
    .dac_rst_n(rst_n),
    .test_mode(1'b1),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .m_axis_tready(1'b0),
    .s_axis_tdata(32'b0)
  );

  // drive and sample at the falling edge
  task automatic shift(input [CHAINS-1:0] data);
    integer i;
    @(negedge clk);
    seen = scan_out;
    scan_in = data;
    sent[cycle] = data;
    for (i = 0; i < CHAINS; i++) begin
      if (length[i] >= 0 && seen[i] !== sent[cycle - length[i]][i]) begin
        if (selected[i] && errors[i] < 3) begin
          $display("chain %0d: cycle %0d gives %b, %b sent at cycle %0d", i, cycle, seen[i], sent[cycle - length[i]][i], cycle - length[i]);
        end
        errors[i]++;
      end
    end
    cycle++;
  endtask

  function automatic [31:0] next_state(input [31:0] state);
    next_state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Only the chains in the +chains mask get random data and are reported. Two runs on half the
  // chains each are faster than one on all, because half as much of the datapath toggles.
  initial begin
    if (!$value$plusargs("chains=%h", selected)) selected = '1;
    for (chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      second_length[chain] = -1;
      errors[chain] = 0;
    end
    cycle = 0;

    // the resets come straight from the ports in test mode
    #(PERIOD / 4);
    rst_n = 1'b0;
    #(PERIOD);
    rst_n = 1'b1;

    // The marker goes into the chains unflushed. The flops power up unknown or are reset to 0,
    // so the first 1 at scan_out is the marker, and the zeros behind it flush the chain.
    waiting = 1'b1;
    while (waiting && cycle <= SEARCH) begin
      shift(cycle == 0 ? '1 : '0);
      waiting = 1'b0;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && seen[chain] === 1'b1) length[chain] = cycle - 1;
        if (length[chain] < 0) waiting = 1'b1;
      end
    end

    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end

    // second length, from a 0 that follows a few ones
    repeat (8) shift('1);
    marker = cycle;
    shift('0);
    waiting = 1'b1;
    while (waiting && cycle <= marker + SEARCH) begin
      shift('1);
      waiting = 1'b0;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] === 1'b1) ones_seen[chain] = 1'b1;
        if (second_length[chain] < 0 && ones_seen[chain] && seen[chain] === 1'b0) second_length[chain] = cycle - 1 - marker;
        if (second_length[chain] < 0) waiting = 1'b1;
      end
    end

    // its own sequence for each chain
    for (chain = 0; chain < CHAINS; chain++) source[chain] = 32'h9e37_79b9 + 32'h1234_5678 * chain;
    last = cycle + 2 * longest + 64;
    while (cycle < last) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        value[chain] = selected[chain] & source[chain][31];
        source[chain] = next_state(source[chain]);
      end
      shift(value);
    end

    mean = 0.0;
    measured = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] >= 0) begin
        mean += length[chain];
        measured++;
      end
    end
    if (measured > 0) mean /= measured;

    failed = 1'b0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (selected[chain]) begin
        if (length[chain] < 0) begin
          $display("chain %0d: no marker within %0d cycles FAIL", chain, SEARCH);
          failed = 1'b1;
        end else if (second_length[chain] != length[chain]) begin
          $display("chain %0d: length %0d, %0d with the second marker FAIL", chain, length[chain], second_length[chain]);
          failed = 1'b1;
        end else if (length[chain] > 1.1 * mean || length[chain] < 0.9 * mean) begin
          $display("chain %0d: length %0d, more than 10%% from the mean of %0.1f FAIL", chain, length[chain], mean);
          failed = 1'b1;
        end else if (errors[chain] != 0) begin
          $display("chain %0d: length %0d, %0d bits differ FAIL", chain, length[chain], errors[chain]);
          failed = 1'b1;
        end else begin
          $display("chain %0d: length %0d PASS", chain, length[chain]);
        end
      end
    end
    $display("scan shift: %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
