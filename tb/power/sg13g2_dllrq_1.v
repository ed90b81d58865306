`timescale 1ns/1ps

module sg13g2_dllrq_1 (
  input D,
  input GATE_N,
  input RESET_B,
  output Q
);

  reg state;

  always @*
    if (!RESET_B)
      state = 1'b0;
    else if (!GATE_N)
      state = D;

  assign Q = state;

endmodule
