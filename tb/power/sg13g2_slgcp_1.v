`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  input GATE,
  input SCE,
  input CLK,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
