module txfb_count_checker (
  input wire        clk,
  input wire [31:0] symbol_count
);

  localparam logic [31:0] START = 32'h0000_fffd;
  localparam int SYMBOLS = 4;
  localparam int SKIPPED = 2;

  // With +count_wrap, SYMBOL_COUNT is set three symbols below the carry into its upper
  // half after the second symbol, and is given back its own count once SYMBOLS more
  // have passed, so that the bench's reads of the register still hold.
  initial begin
    logic [31:0] previous;
    if ($test$plusargs("count_wrap")) begin
      do @(negedge clk); while (symbol_count != SKIPPED);
      u_peak.symbol_count = START;
      previous = START;
      for (int step = 1; step <= SYMBOLS; step++) begin
        do @(negedge clk); while (symbol_count == previous);
        if (symbol_count != START + step)
          txfb_tb.fail($sformatf("SYMBOL_COUNT 0x%08h after 0x%08h, expected 0x%08h", symbol_count,
                                 previous, START + step));
        previous = symbol_count;
      end
      u_peak.symbol_count = SKIPPED + SYMBOLS;
      $display("COUNT WRAP checked: SYMBOL_COUNT from 0x%08h to 0x%08h", START, previous);
    end
  end

endmodule

bind txfb txfb_count_checker u_count_checker (
  .clk(clk),
  .symbol_count(symbol_count)
);
