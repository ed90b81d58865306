module txfb_error_checker (
  input wire        clk,
  input wire        config_error_q,
  input wire [15:0] config_errors
);

  // With +error_wrap, the first configuration error of the run steps CONFIG_ERRORS from
  // 0x7FFF into bit 15 and the second finds it at 0xFFFF, where it must stay. Each is set
  // just before the count and given back its own value right after, ahead of any read.
  task automatic step(input logic [15:0] start, input logic [15:0] expected);
    logic [15:0] own;
    do @(negedge clk); while (!config_error_q);
    own = config_errors;
    u_stream.u_config_regs.config_errors = start;
    @(negedge clk);
    if (config_errors != expected)
      txfb_tb.fail($sformatf("CONFIG_ERRORS 0x%04h after 0x%04h, expected 0x%04h", config_errors, start,
                             expected));
    u_stream.u_config_regs.config_errors = own + 16'd1;
  endtask

  initial begin
    if ($test$plusargs("error_wrap")) begin
      step(16'h7fff, 16'h8000);
      step(16'hffff, 16'hffff);
      $display("CONFIG COUNT WRAP checked: the configuration error count steps into bit 15 and holds at 0xFFFF");
    end
  end

endmodule

bind txfb txfb_error_checker u_error_checker (
  .clk(clk),
  .config_error_q(u_stream.u_config_regs.config_error_q),
  .config_errors(u_stream.u_config_regs.config_errors)
);
