// outputs left undriven, made free inputs by setundef in each proof

module txfb_sram_1p256x16 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] dout
);
endmodule

module txfb_sram_1p64x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);
endmodule

module txfb_sram_2p256x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);
endmodule

module txfb_mac_lane (
  input  logic        clk,
  input  logic [15:0] tap,
  input  logic [15:0] operand,
  input  logic        negate,
  input  logic [15:0] addend,
  output logic [16:0] rounded,
  output logic [15:0] sum
);
endmodule
