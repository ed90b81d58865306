module txfb_stream_props (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic       stage2_valid,
  input logic       stage2_present,
  input logic       map_flush,
  input logic       map_busy,
  input logic       map_issue,
  input logic       issue_valid,
  input logic       stage1_valid,
  input logic       stage3_valid,
  input logic       xl_valid,
  input logic       response_valid,
  input logic       register_read_pending,
  input logic [41:0] skid_first,
  input logic [41:0] skid_second,
  input logic       skid_read,
  input logic       skid_write,
  input logic [1:0] skid_count,
  input logic       tonemap_capture,
  input logic       tonemap_enable,
  input logic       tonemap_write_enable,
  input logic       tonemap_read_enable,
  input logic       cf_valid,
  input logic       cf_done
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_COEFFICIENT = 3'd3;
  localparam logic [2:0] STATE_TONEMAP_READ = 3'd4;

  // a read header decodes as one kind of read only
  function automatic logic one_read(input logic [41:0] entry);
    return $countones({entry[35], entry[38], entry[39]}) <= 1;
  endfunction

  logic started = 1'b0;
  logic captured;
  logic rst_n_q;
  logic cf_valid_q;
  logic [1:0] cf_done_q;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    captured <= tonemap_capture;
    rst_n_q <= rst_n;
    cf_valid_q <= cf_valid;
    cf_done_q <= {cf_done_q[0], cf_done};
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      // skid entries that hold beats
      assert (skid_count != 2'd3);
      assert (skid_write == (skid_read ^ skid_count[0]));
      if (skid_count != 2'd0)
        assert (one_read(skid_read ? skid_second : skid_first));
      if (skid_count == 2'd2)
        assert (one_read(skid_read ? skid_first : skid_second));

      // mapping pipeline, within one symbol's mapping
      if (map_issue || issue_valid || stage1_valid || stage2_valid || stage3_valid || xl_valid)
        assert (map_busy);
      if (issue_valid && !map_flush)
        assert (tonemap_enable && tonemap_read_enable);
      if (stage1_valid && !map_flush)
        assert (tonemap_capture);

      // tone-map entry, read only in the cycle after its capture
      if (stage2_valid && !map_flush)
        assert (captured);
      if (stage2_valid && map_flush)
        assert (!stage2_present);
      if (state == STATE_TONEMAP_READ)
        assert (!register_read_pending);
      if (state == STATE_TONEMAP_READ && response_valid)
        assert (captured);

      // tone-map enable, high with every read and write
      if (tonemap_write_enable || tonemap_read_enable)
        assert (tonemap_enable);

      // coefficient request, held in its own state and dropped two cycles after cf_done
      if (state == STATE_IDLE)
        assert (!cf_valid);
      if (cf_valid)
        assert (state == STATE_COEFFICIENT);
      if (!rst_n_q)
        assert (!cf_valid);
      if (cf_valid_q && !cf_valid)
        assert (cf_done_q[1] || !rst_n_q);
    end
  end

endmodule

bind txfb_stream txfb_stream_props u_props (
  .clk(clk),
  .rst_n(rst_n),
  .state(state),
  .stage2_valid(stage2_valid),
  .stage2_present(stage2_present),
  .map_flush(map_flush),
  .map_busy(map_busy),
  .map_issue(map_issue),
  .issue_valid(issue_valid),
  .stage1_valid(stage1_valid),
  .stage3_valid(stage3_valid),
  .xl_valid(xl_valid),
  .response_valid(response_valid),
  .register_read_pending(register_read_pending),
  .skid_first(skid[0]),
  .skid_second(skid[1]),
  .skid_read(skid_read),
  .skid_write(skid_write),
  .skid_count(skid_count),
  .tonemap_capture(tonemap_capture),
  .tonemap_enable(tonemap_enable),
  .tonemap_write_enable(tonemap_write_enable),
  .tonemap_read_enable(tonemap_read_enable),
  .cf_valid(cf_valid),
  .cf_done(cf_done)
);
