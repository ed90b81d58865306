module txfb_sram_2p256x32 (
  input  wire        clk,
  input  wire        rd_en,
  input  wire [7:0]  rd_addr,
  output wire [31:0] rd_data,
  input  wire        wr_en,
  input  wire [7:0]  wr_addr,
  input  wire [31:0] wr_data
);

  // port A reads and port B writes; the macro has no collision logic
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(rd_en),
    .A_WEN(1'b0),
    .A_REN(rd_en),
    .A_ADDR(rd_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(rd_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(wr_en),
    .B_WEN(wr_en),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wr_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
