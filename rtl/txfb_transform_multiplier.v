module txfb_transform_multiplier #(
  parameter DATA_WIDTH = 17,
  parameter COEFFICIENT_WIDTH = 17
) (
  input  wire [DATA_WIDTH-1:0]        data,
  input  wire [COEFFICIENT_WIDTH-1:0] coefficient,
  output wire [33:0]                  sum,
  output wire [33:0]                  carry
);

  // signed product in carry-save form: sum + carry = data * coefficient (mod 2^34)
  localparam DIGITS = (COEFFICIENT_WIDTH + 1) / 2;
  localparam ROW_WIDTH = DATA_WIDTH + 1;

  // each row has its sign bit inverted instead of being sign-extended, so
  // the rows' -2^(ROW_WIDTH-1) weights are added back as one constant
  function [33:0] extension_constant;
    input integer digits;
    integer digit;
    begin
      extension_constant = 34'd0;
      for (digit = 0; digit < digits; digit = digit + 1)
        extension_constant = extension_constant - (34'd1 << (ROW_WIDTH - 1 + 2 * digit));
    end
  endfunction

  wire [2 * DIGITS:0] recoded = {{(2 * DIGITS - COEFFICIENT_WIDTH){coefficient[COEFFICIENT_WIDTH-1]}}, coefficient, 1'b0};
  wire [ROW_WIDTH-1:0] single = {data[DATA_WIDTH-1], data};
  wire [ROW_WIDTH-1:0] double = {data, 1'b0};

  wire [33:0] vector [0:9];
  wire [DIGITS-1:0] negative;

  // radix-4 Booth rows
  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_row
      wire [2:0] bits = recoded[2 * digit +: 3];
      wire one = bits[1] ^ bits[0];
      wire two = (bits == 3'b100) || (bits == 3'b011);
      wire [ROW_WIDTH-1:0] magnitude = one ? single : (two ? double : {ROW_WIDTH{1'b0}});
      wire [ROW_WIDTH-1:0] row = magnitude ^ {ROW_WIDTH{bits[2]}};
      wire [33:0] placed = {{(34 - ROW_WIDTH){1'b0}}, ~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]} << (2 * digit);
      assign negative[digit] = bits[2];
      if (digit == 0) begin : g_first
        assign vector[digit] = placed;
      end else begin : g_next
        assign vector[digit] = placed | ({33'd0, negative[digit-1]} << (2 * digit - 2));
      end
    end
    for (digit = DIGITS; digit < 9; digit = digit + 1) begin : g_unused
      assign vector[digit] = 34'd0;
    end
  endgenerate

  assign vector[9] = extension_constant(DIGITS) | ({33'd0, negative[DIGITS-1]} << (2 * DIGITS - 2));

  // carry-save tree, 10 vectors to 2 in five levels
  wire [33:0] level1 [0:6];
  wire [33:0] level2 [0:4];
  wire [33:0] level3 [0:3];
  wire [33:0] level4 [0:2];

  txfb_transform_compressor u_level1a (.x(vector[0]), .y(vector[1]), .z(vector[2]), .sum(level1[0]), .carry(level1[1]));
  txfb_transform_compressor u_level1b (.x(vector[3]), .y(vector[4]), .z(vector[5]), .sum(level1[2]), .carry(level1[3]));
  txfb_transform_compressor u_level1c (.x(vector[6]), .y(vector[7]), .z(vector[8]), .sum(level1[4]), .carry(level1[5]));
  assign level1[6] = vector[9];

  txfb_transform_compressor u_level2a (.x(level1[0]), .y(level1[1]), .z(level1[2]), .sum(level2[0]), .carry(level2[1]));
  txfb_transform_compressor u_level2b (.x(level1[3]), .y(level1[4]), .z(level1[5]), .sum(level2[2]), .carry(level2[3]));
  assign level2[4] = level1[6];

  txfb_transform_compressor u_level3 (.x(level2[0]), .y(level2[1]), .z(level2[2]), .sum(level3[0]), .carry(level3[1]));
  assign level3[2] = level2[3];
  assign level3[3] = level2[4];

  txfb_transform_compressor u_level4 (.x(level3[0]), .y(level3[1]), .z(level3[2]), .sum(level4[0]), .carry(level4[1]));
  assign level4[2] = level3[3];

  txfb_transform_compressor u_level5 (.x(level4[0]), .y(level4[1]), .z(level4[2]), .sum(sum), .carry(carry));

endmodule
