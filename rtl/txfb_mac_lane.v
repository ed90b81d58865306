module txfb_mac_lane (
  input  wire        clk,
  input  wire [15:0] tap,
  input  wire [15:0] operand,
  input  wire        negate,
  input  wire [15:0] addend,
  output reg  [16:0] rounded,
  output reg  [15:0] sum
);

  reg  [15:0] tap_q;
  reg  [15:0] operand_q;
  reg         negate_q;
  reg  [31:0] product_sum;
  reg  [31:0] product_carry;
  reg         negate_p;

  wire [33:0] partial_sum;
  wire [33:0] partial_carry;

  // The product stays in carry-save form until the rounding add. The sign is
  // applied by inversion, because -rnd(v, 15) = rnd(~v, 15) and ~(a + b) = ~a + ~b + 1.
  txfb_transform_multiplier #(
    .DATA_WIDTH(16),
    .COEFFICIENT_WIDTH(16)
  ) u_multiplier (
    .data(operand_q),
    .coefficient(tap_q),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // The rounding constant and the sign correction join the two product words in one
  // carry-save step, and the upper 17 bits are then added in carry-select form.
  wire [31:0] round_constant = {17'd0, 1'b1, 13'd0, negate_p};
  wire [31:0] round_sum = product_sum ^ product_carry ^ round_constant;
  wire [31:0] round_majority = (product_sum & product_carry) | (product_sum & round_constant)
                               | (product_carry & round_constant);
  wire [31:0] round_carry = {round_majority[30:0], 1'b0};
  wire [15:0] low_total = {1'b0, round_sum[14:0]} + {1'b0, round_carry[14:0]};
  wire [16:0] high_total = round_sum[31:15] + round_carry[31:15];
  wire [16:0] high_total_plus = round_sum[31:15] + round_carry[31:15] + 17'd1;

  // rounded spans -32768 to 32768, and only 32768 needs clamping
  wire [15:0] rounded_sat = (!rounded[16] && rounded[15]) ? 16'h7fff : rounded[15:0];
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
    product_sum <= partial_sum[31:0] ^ {32{negate_q}};
    product_carry <= partial_carry[31:0] ^ {32{negate_q}};
    negate_p <= negate_q;
  end

  // round and sign
  always @(posedge clk) begin
    rounded <= low_total[15] ? high_total_plus : high_total;
  end

  // tail sum
  always @(posedge clk) begin
    sum <= total_sat;
  end

endmodule
