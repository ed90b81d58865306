module txfb_transform_compressor (
  input  wire [33:0] x,
  input  wire [33:0] y,
  input  wire [33:0] z,
  output wire [33:0] sum,
  output wire [33:0] carry
);

  // 3:2 carry-save step, sum + carry = x + y + z (mod 2^34)
  wire [32:0] majority = (x[32:0] & y[32:0]) | (x[32:0] & z[32:0]) | (y[32:0] & z[32:0]);

  assign sum = x ^ y ^ z;
  assign carry = {majority, 1'b0};

endmodule
