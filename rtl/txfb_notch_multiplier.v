module txfb_notch_multiplier (
  input  wire        clk,
  input  wire [11:0] multiplier,
  input  wire [14:0] multiplicand,
  input  wire        negate,
  input  wire [14:0] accumulator,
  output reg  [16:0] high_sum,
  output reg  [16:0] high_carry,
  output reg  [1:0]  low_carry
);

  // high_sum + high_carry + low_carry equals accumulator plus rnd(multiplier *
  // multiplicand, 12) modulo 2^17, the product negated first when negate is set,
  // which flips every booth digit and rounds from 2047 instead of 2048 to give
  // the same value; the accumulator joins above bit 11 in a last level, so the
  // low carry does not wait for it
  wire [12:0] recoded = {multiplier, 1'b0};
  wire [5:0]  negative;
  wire [29:0] row [0:5];

  // radix-4 booth rows, signs extended by the 1 and inverted-sign pattern,
  // whose constant also sets bits 28 and 29 of row 0
  genvar digit;
  generate
    for (digit = 0; digit < 6; digit = digit + 1) begin : g_row
      wire [2:0]  bits = recoded[2 * digit +: 3];
      wire        one = bits[1] ^ bits[0];
      wire        two = (bits == 3'b100) || (bits == 3'b011);
      wire [16:0] magnitude = one ? {2'b00, multiplicand} : (two ? {1'b0, multiplicand, 1'b0} : 17'd0);
      wire [16:0] signed_row = magnitude ^ {17{negative[digit]}};

      assign negative[digit] = bits[2] ^ negate;

      if (digit == 0) begin : g_first
        assign row[digit] = {2'b11, 9'd0, ~signed_row[16], signed_row[16], signed_row};
      end else begin : g_next
        wire [29:0] placed = {12'd0, 1'b1, ~signed_row[16], signed_row[15:0]} << (2 * digit);
        wire [29:0] carry_in = {29'd0, negative[digit - 1]} << (2 * digit - 2);

        assign row[digit] = placed | carry_in;
      end
    end
  endgenerate

  // carry-save tree, six rows to two in three levels, then the accumulator
  function [59:0] compress;
    input [29:0] x;
    input [29:0] y;
    input [29:0] z;
    reg   [29:0] majority;
    begin
      majority = (x & y) | (x & z) | (y & z);
      compress = {majority[28:0], 1'b0, x ^ y ^ z};
    end
  endfunction

  function [35:0] compress18;
    input [17:0] x;
    input [17:0] y;
    input [17:0] z;
    reg   [17:0] majority;
    begin
      majority = (x & y) | (x & z) | (y & z);
      compress18 = {majority[16:0], 1'b0, x ^ y ^ z};
    end
  endfunction

  wire [59:0] level1a = compress(row[0], row[1], row[2]);
  wire [59:0] level1b = compress(row[3], row[4], row[5]);
  wire [59:0] level2 = compress(level1a[29:0], level1a[59:30], level1b[29:0]);
  wire [59:0] level3 = compress(level2[29:0], level2[59:30], level1b[59:30]);
  wire [35:0] level4 = compress18(level3[29:12], level3[59:42], {3'd0, accumulator});
  wire [29:0] sum = {level4[17:0], level3[11:0]};
  wire [29:0] carry = {level4[35:18], level3[41:30]};

  // carry out of the low bits, with the rounding constant and the last row's +1
  wire [11:0] rounding = negate ? 12'h7ff : 12'h800;
  wire [13:0] low = {2'b00, sum[11:0]} + {2'b00, carry[11:0]} + {2'b00, rounding} + {3'd0, negative[5], 10'd0};

  always @(posedge clk) begin
    high_sum <= sum[28:12];
    high_carry <= carry[28:12];
    low_carry <= low[13:12];
  end

endmodule
