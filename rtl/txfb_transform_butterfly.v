module txfb_transform_butterfly (
  input  wire        clk,
  input  wire        post_add,
  input  wire        post_saturate,
  input  wire [31:0] a,
  input  wire [31:0] b,
  input  wire [31:0] twiddle,
  output wire [31:0] product,
  output wire [31:0] sum
);

  // operand stage
  wire signed [16:0] a_real = {a[15], a[15:0]};
  wire signed [16:0] a_imag = {a[31], a[31:16]};
  wire signed [16:0] b_real = {b[15], b[15:0]};
  wire signed [16:0] b_imag = {b[31], b[31:16]};

  // rnd(a + b, 1) = (a >> 1) + (b >> 1) + (a[0] | b[0]), which never leaves 16 bits
  wire [15:0] sum_real = {a[15], a[15:1]} + {b[15], b[15:1]} + {15'd0, a[0] | b[0]};
  wire [15:0] sum_imag = {a[31], a[31:17]} + {b[31], b[31:17]} + {15'd0, a[16] | b[16]};

  wire signed [15:0] twiddle_real_in = twiddle[15:0];
  wire signed [15:0] twiddle_imag_in = twiddle[31:16];

  // dr + di = ar + ai + ~br + ~bi + 2, one carry-save step ahead of the adder
  wire [17:0] sum_x = {a_real[16], a_real};
  wire [17:0] sum_y = {a_imag[16], a_imag};
  wire [17:0] sum_z = ~{b_real[16], b_real};
  wire [17:0] sum_w = ~{b_imag[16], b_imag};
  wire [16:0] first_majority = (sum_x[16:0] & sum_y[16:0]) | (sum_x[16:0] & sum_z[16:0]) | (sum_y[16:0] & sum_z[16:0]);
  wire [17:0] first_sum = sum_x ^ sum_y ^ sum_z;
  wire [17:0] first_carry = {first_majority, 1'b1};
  wire [16:0] second_majority = (first_sum[16:0] & first_carry[16:0]) | (first_sum[16:0] & sum_w[16:0]) | (first_carry[16:0] & sum_w[16:0]);
  wire [17:0] diff_sum_partial = first_sum ^ first_carry ^ sum_w;
  wire [17:0] diff_sum_carry = {second_majority, 1'b1};

  reg signed [16:0] diff_real;
  reg signed [16:0] diff_imag;
  reg signed [17:0] diff_sum;
  reg signed [15:0] twiddle_real;
  reg signed [16:0] twiddle_diff;
  reg signed [16:0] twiddle_sum;
  reg        [31:0] sum_operand;

  always @(posedge clk) begin
    diff_real <= a_real - b_real;
    diff_imag <= a_imag - b_imag;
    diff_sum <= diff_sum_partial + diff_sum_carry;
    twiddle_real <= twiddle_real_in;
    twiddle_diff <= {twiddle_imag_in[15], twiddle_imag_in} - {twiddle_real_in[15], twiddle_real_in};
    twiddle_sum <= {twiddle_imag_in[15], twiddle_imag_in} + {twiddle_real_in[15], twiddle_real_in};
    sum_operand <= {sum_imag, sum_real};
  end

  // multiplier stage, products left in carry-save form
  // real = wr (dr + di) - di (wr + wi), imag = wr (dr + di) + dr (wi - wr)
  wire [33:0] shared_sum;
  wire [33:0] shared_carry;
  wire [33:0] real_sum;
  wire [33:0] real_carry;
  wire [33:0] imag_sum;
  wire [33:0] imag_carry;

  txfb_transform_multiplier #(
    .DATA_WIDTH(18),
    .COEFFICIENT_WIDTH(16)
  ) u_shared (
    .data(diff_sum),
    .coefficient(twiddle_real),
    .sum(shared_sum),
    .carry(shared_carry)
  );

  txfb_transform_multiplier #(
    .DATA_WIDTH(17),
    .COEFFICIENT_WIDTH(17)
  ) u_real (
    .data(diff_imag),
    .coefficient(twiddle_sum),
    .sum(real_sum),
    .carry(real_carry)
  );

  txfb_transform_multiplier #(
    .DATA_WIDTH(17),
    .COEFFICIENT_WIDTH(17)
  ) u_imag (
    .data(diff_real),
    .coefficient(twiddle_diff),
    .sum(imag_sum),
    .carry(imag_carry)
  );

  reg [33:0] shared_sum_q;
  reg [33:0] shared_carry_q;
  reg [33:0] real_sum_q;
  reg [33:0] real_carry_q;
  reg [33:0] imag_sum_q;
  reg [33:0] imag_carry_q;
  reg [31:0] sum_product;

  always @(posedge clk) begin
    shared_sum_q <= shared_sum;
    shared_carry_q <= shared_carry;
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    sum_product <= sum_operand;
  end

  // accumulate stage
  // the post-twiddle stores -yi: (4095 - imag) >> 13 equals -rnd(imag, 13), so
  // the imag terms are inverted and the +1 of each negation joins the constant
  wire [33:0] invert = {34{post_add}};
  wire [33:0] real_constant = post_add ? 34'd4098 : 34'd32770;
  wire [33:0] imag_constant = post_add ? 34'd4099 : 34'd32768;

  wire [33:0] real_partial_sum;
  wire [33:0] real_partial_carry;
  wire [33:0] real_reduced_sum;
  wire [33:0] real_reduced_carry;
  wire [33:0] real_final_sum;
  wire [33:0] real_final_carry;
  wire [33:0] imag_partial_sum;
  wire [33:0] imag_partial_carry;
  wire [33:0] imag_reduced_sum;
  wire [33:0] imag_reduced_carry;
  wire [33:0] imag_final_sum;
  wire [33:0] imag_final_carry;

  txfb_transform_compressor u_real_partial (
    .x(shared_sum_q),
    .y(shared_carry_q),
    .z(~real_sum_q),
    .sum(real_partial_sum),
    .carry(real_partial_carry)
  );

  txfb_transform_compressor u_real_reduced (
    .x(real_partial_sum),
    .y(real_partial_carry),
    .z(~real_carry_q),
    .sum(real_reduced_sum),
    .carry(real_reduced_carry)
  );

  txfb_transform_compressor u_real_final (
    .x(real_reduced_sum),
    .y(real_reduced_carry),
    .z(real_constant),
    .sum(real_final_sum),
    .carry(real_final_carry)
  );

  txfb_transform_compressor u_imag_partial (
    .x(shared_sum_q ^ invert),
    .y(shared_carry_q ^ invert),
    .z(imag_sum_q ^ invert),
    .sum(imag_partial_sum),
    .carry(imag_partial_carry)
  );

  txfb_transform_compressor u_imag_reduced (
    .x(imag_partial_sum),
    .y(imag_partial_carry),
    .z(imag_carry_q ^ invert),
    .sum(imag_reduced_sum),
    .carry(imag_reduced_carry)
  );

  txfb_transform_compressor u_imag_final (
    .x(imag_reduced_sum),
    .y(imag_reduced_carry),
    .z(imag_constant),
    .sum(imag_final_sum),
    .carry(imag_final_carry)
  );

  // the final add is split at bit 20: the low part and its carry here, the
  // high part in the next stage
  wire [20:0] real_low = {1'b0, real_final_sum[19:0]} + {1'b0, real_final_carry[19:0]};
  wire [20:0] imag_low = {1'b0, imag_final_sum[19:0]} + {1'b0, imag_final_carry[19:0]};

  reg [13:0] real_high_sum;
  reg [13:0] real_high_carry;
  reg [7:0]  real_low_q;
  reg [13:0] imag_high_sum;
  reg [13:0] imag_high_carry;
  reg [7:0]  imag_low_q;
  reg [31:0] sum_result;

  always @(posedge clk) begin
    real_high_sum <= real_final_sum[33:20];
    real_high_carry <= real_final_carry[33:20];
    real_low_q <= real_low[20:13];
    imag_high_sum <= imag_final_sum[33:20];
    imag_high_carry <= imag_final_carry[33:20];
    imag_low_q <= imag_low[20:13];
    sum_result <= sum_product;
  end

  // high add, the low carry enters through an extra bit below the operands
  wire [14:0] real_high = {real_high_sum, 1'b1} + {real_high_carry, real_low_q[7]};
  wire [14:0] imag_high = {imag_high_sum, 1'b1} + {imag_high_carry, imag_low_q[7]};
  wire [20:0] real_scaled = {real_high[14:1], real_low_q[6:0]};
  wire [20:0] imag_scaled = {imag_high[14:1], imag_low_q[6:0]};

  // saturate
  function [15:0] saturate;
    input [20:0] value;
    begin
      if (value[20:15] == {6{value[20]}})
        saturate = value[15:0];
      else
        saturate = {value[20], {15{~value[20]}}};
    end
  endfunction

  wire [20:0] real_shifted = post_saturate ? real_scaled : {{3{real_scaled[20]}}, real_scaled[20:3]};
  wire [20:0] imag_shifted = post_saturate ? imag_scaled : {{3{imag_scaled[20]}}, imag_scaled[20:3]};

  reg [31:0] product_q;
  reg [31:0] sum_q;

  always @(posedge clk) begin
    product_q <= {saturate(imag_shifted), saturate(real_shifted)};
    sum_q <= sum_result;
  end

  assign product = product_q;
  assign sum = sum_q;

endmodule
