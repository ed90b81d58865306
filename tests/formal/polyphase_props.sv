module txfb_polyphase_props (
  input logic       clk,
  input logic       rst_n,
  input logic       cf_valid,
  input logic       cf_done,
  input logic [2:0] cf_state,
  input logic       cf_valid_q
);

  localparam logic [2:0] CF_READ = 3'd1;
  localparam logic [2:0] CF_MERGE = 3'd3;

  logic started = 1'b0;
  logic rst_n_q;
  logic cf_valid_past;
  logic [1:0] cf_done_q;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_n_q <= rst_n;
    cf_valid_past <= cf_valid;
    cf_done_q <= {cf_done_q[0], cf_done};
  end

  // the stream unit drops a request only in a reset or two cycles after cf_done (its own proof)
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      if (!rst_n_q)
        assume (!cf_valid);
      if (cf_valid_past && !cf_valid)
        assume (cf_done_q[1] || !rst_n_q);

      // the address is used only while the request stood in the cycle before
      if (cf_state == CF_READ || cf_state == CF_MERGE)
        assert (cf_valid_q);
    end
  end

endmodule

bind txfb_polyphase txfb_polyphase_props u_props (
  .clk(clk),
  .rst_n(rst_n),
  .cf_valid(cf_valid),
  .cf_done(cf_done),
  .cf_state(cf_state),
  .cf_valid_q(cf_valid_q)
);
