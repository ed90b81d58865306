`timescale 1ns/1ps

module txfb_fourstate_tb;

  reg clk = 1'b0;
  reg dac_clk = 1'b0;
  reg rst_n = 1'b0;
  reg dac_rst_n = 1'b0;
  reg checking = 1'b0;
  integer unknown = 0;

  wire        s_axis_tready;
  wire [7:0]  m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [11:0] dac_sample;
  wire        dac_sample_valid;
  wire [7:0]  scan_out;

  always #3.63635 clk = ~clk;
  always #32 dac_clk = ~dac_clk;

  txfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .dac_clk(dac_clk),
    .dac_rst_n(dac_rst_n),
    .dac_sample(dac_sample),
    .dac_sample_valid(dac_sample_valid),
    .scan_in(8'd0),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_out(scan_out)
  );

  // control outputs, sampled on their own clocks
  always @(posedge clk) begin
    if (checking && ^{s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        $display("unknown control output at %0t: tready %b tvalid %b tlast %b scan_out %b",
                 $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
      end
    end
  end

  always @(posedge dac_clk) begin
    if (checking && ^{dac_sample_valid, dac_sample} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        $display("unknown DAC output at %0t: valid %b sample %b", $time, dac_sample_valid, dac_sample);
      end
    end
  end

  // the minimum reset length, then known outputs from its end on
  initial begin
    #512;
    rst_n = 1'b1;
    dac_rst_n = 1'b1;
    #200;
    checking = 1'b1;
    #20000;
    if (unknown == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d samples with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
