module txfb_mac_lane (
  input  wire        clk,
  input  wire [15:0] tap,
  input  wire [15:0] operand,
  input  wire        negate,
  input  wire [15:0] addend,
  output reg  [16:0] rounded,
  output reg  [15:0] sum
);

  reg signed [15:0] tap_q;
  reg signed [15:0] operand_q;
  reg               negate_q;
  reg        [23:0] product_high;
  reg        [23:0] product_low;
  reg               negate_p;

  // The product is kept as two partial products, split at operand bit 8, so the
  // multiply stage has no 32-bit carry chain. The sign is applied by inversion,
  // because -rnd(v, 15) = rnd(~v, 15) and ~(a + b) = ~a + ~b + 1.
  wire signed [23:0] partial_high = $signed(operand_q[15:8]) * tap_q;
  wire signed [23:0] partial_low = $signed({1'b0, operand_q[7:0]}) * tap_q;
  wire [31:0] product_rounded = {product_high, {8{negate_p}}} + {{8{product_low[23]}}, product_low}
                                + {17'd0, 1'b1, 13'd0, negate_p};

  // rounded spans -32768 to 32768, and only 32768 needs clamping
  wire [15:0] rounded_sat = (rounded == 17'h08000) ? 16'h7fff : rounded[15:0];
  wire [16:0] total = {addend[15], addend} + {rounded_sat[15], rounded_sat};
  wire [15:0] total_sat = (total[16] != total[15]) ? {total[16], {15{~total[16]}}} : total[15:0];

  // operands
  always @(posedge clk) begin
    tap_q <= tap;
    operand_q <= operand;
    negate_q <= negate;
  end

  // multiply
  always @(posedge clk) begin
    product_high <= partial_high ^ {24{negate_q}};
    product_low <= partial_low ^ {24{negate_q}};
    negate_p <= negate_q;
  end

  // round and sign
  always @(posedge clk) begin
    rounded <= product_rounded[31:15];
  end

  // tail sum
  always @(posedge clk) begin
    sum <= total_sat;
  end

endmodule
