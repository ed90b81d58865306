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

  wire signed [16:0] sum_real = a_real + b_real + 17'sd1;
  wire signed [16:0] sum_imag = a_imag + b_imag + 17'sd1;

  // the complex product uses three multipliers:
  // real = wr (dr + di) - di (wr + wi), imag = wr (dr + di) + dr (wi - wr)
  wire signed [15:0] twiddle_real_in = twiddle[15:0];
  wire signed [15:0] twiddle_imag_in = twiddle[31:16];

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
    diff_sum <= {a_real[16], a_real} + {a_imag[16], a_imag} - {b_real[16], b_real} - {b_imag[16], b_imag};
    twiddle_real <= twiddle_real_in;
    twiddle_diff <= {twiddle_imag_in[15], twiddle_imag_in} - {twiddle_real_in[15], twiddle_real_in};
    twiddle_sum <= {twiddle_imag_in[15], twiddle_imag_in} + {twiddle_real_in[15], twiddle_real_in};
    sum_operand <= {sum_imag[16:1], sum_real[16:1]};
  end

  // multiplier stage
  reg signed [33:0] product_shared;
  reg signed [33:0] product_real;
  reg signed [33:0] product_imag;
  reg        [31:0] sum_product;

  always @(posedge clk) begin
    product_shared <= diff_sum * twiddle_real;
    product_real <= diff_imag * twiddle_sum;
    product_imag <= diff_real * twiddle_diff;
    sum_product <= sum_operand;
  end

  // accumulate stage
  // the post-twiddle stores -yi; rounding ~p + ~q + 4097 >> 13 gives exactly -rnd(p + q, 13)
  wire signed [33:0] shared_imag = product_shared ^ {34{post_add}};
  wire signed [33:0] imag_term = product_imag ^ {34{post_add}};
  wire signed [33:0] real_round = post_add ? 34'sd4096 : 34'sd32768;
  wire signed [33:0] imag_round = post_add ? 34'sd4097 : 34'sd32768;
  wire signed [33:0] real_total = product_shared - product_real + real_round;
  wire signed [33:0] imag_total = shared_imag + imag_term + imag_round;

  reg [20:0] real_scaled;
  reg [20:0] imag_scaled;
  reg [31:0] sum_result;

  always @(posedge clk) begin
    real_scaled <= real_total[33:13];
    imag_scaled <= imag_total[33:13];
    sum_result <= sum_product;
  end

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

  assign product = {saturate(imag_shifted), saturate(real_shifted)};
  assign sum = sum_result;

endmodule
