// Multiply, pair and align stages of one cell for float updates, feeding the
// round stage as written and with a mutant. The accumulator operand is any
// FP32 word, unpacked as the cell unpacks it, which also covers every result
// that A2 forwards. The stages load at every edge, because A2 reads the A1
// half that its own update loaded, which the control check proves.
module survivor_round_mutant (
  input  logic        clk,
  input  logic [1:0]  format,
  input  logic [15:0] row_element,
  input  logic [15:0] column_element,
  input  logic [31:0] accumulator_word
);

  import mxu_pkg::*;

  always_comb assume (format != FMT_INT8);

  // M1 and M2
  logic [1:0]  pair_format;
  logic [17:0] integer_product0;
  logic [17:0] integer_product1;
  logic [15:0] larger;
  logic [7:0]  smaller;
  logic [4:0]  shift;
  logic [9:0]  product_exponent;
  logic        product_sign;
  logic        subtract;
  logic        product_nan;
  logic        product_infinite;
  logic        product_zero;

  always_ff @(posedge clk) begin
    pair_format <= format;
  end

  mxu_cell_multiply multiply (
    .integer_clock(clk), .float_clock(clk), .format, .row_element, .column_element, .integer_product0,
    .integer_product1, .larger, .smaller, .shift, .exponent(product_exponent), .sign(product_sign), .subtract,
    .term_nan(product_nan), .term_infinite(product_infinite), .term_zero(product_zero)
  );

  logic [23:0] term_significand;
  logic [9:0]  term_exponent;
  logic        term_sign;
  logic        term_nan;
  logic        term_infinite;
  logic        term_zero;

  mxu_cell_pair pair (
    .integer_clock(clk), .float_clock(clk), .format(pair_format), .integer_product0, .integer_product1, .larger,
    .smaller, .shift, .exponent(product_exponent), .sign(product_sign), .subtract, .term_nan(product_nan),
    .term_infinite(product_infinite), .term_zero(product_zero), .integer_term(), .significand(term_significand),
    .term_exponent, .term_sign, .nan(term_nan), .infinite(term_infinite), .zero(term_zero)
  );

  // Accumulator operand
  logic [7:0]  accumulator_exponent;
  logic [31:0] operand_bits;
  logic        operand_zero;
  logic        operand_infinite;
  logic        operand_nan;

  assign accumulator_exponent = accumulator_word[30:23];
  assign operand_zero = accumulator_exponent == 8'd0;
  assign operand_bits = operand_zero ? {accumulator_word[31], 31'b0} : accumulator_word;
  assign operand_infinite = accumulator_exponent == 8'hFF && accumulator_word[22:0] == '0;
  assign operand_nan = accumulator_exponent == 8'hFF && accumulator_word[22:0] != '0;

  // A1
  logic [27:0] sum;
  logic [9:0]  exponent;
  logic        sign;
  logic        nan;
  logic        infinite;
  logic        infinite_sign;
  logic        zero_sign;

  mxu_cell_align align (
    .integer_clock(clk), .float_clock(clk), .forward_select(1'b0), .forward_bits('0), .forward_zero(1'b0),
    .forward_infinite(1'b0), .forward_nan(1'b0), .accumulator_bits(operand_bits), .accumulator_zero(operand_zero),
    .accumulator_infinite(operand_infinite), .accumulator_nan(operand_nan), .integer_term('0), .term_significand,
    .term_exponent, .term_sign, .term_nan, .term_infinite, .term_zero, .integer_sum(), .sum, .exponent, .sign,
    .nan, .infinite, .infinite_sign, .zero_sign
  );

  // A2, as written and mutated
  logic [31:0] result [2];
  logic [31:0] forward_bits [2];
  logic        forward_zero [2];
  logic        forward_infinite [2];
  logic        forward_nan [2];

  mxu_cell_round plain (
    .clk, .integer_kind(1'b0), .integer_sum('0), .sum, .exponent, .sign, .nan, .infinite, .infinite_sign,
    .zero_sign, .result(result[0]), .forward_bits(forward_bits[0]), .forward_zero(forward_zero[0]),
    .forward_infinite(forward_infinite[0]), .forward_nan(forward_nan[0])
  );

  mxu_cell_round_mutant mutated (
    .clk, .integer_kind(1'b0), .integer_sum('0), .sum, .exponent, .sign, .nan, .infinite, .infinite_sign,
    .zero_sign, .result(result[1]), .forward_bits(forward_bits[1]), .forward_zero(forward_zero[1]),
    .forward_infinite(forward_infinite[1]), .forward_nan(forward_nan[1])
  );

  // M1, M2 and A1 hold an update from the third edge on, and the forward
  // register from the fourth
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk) begin
    if (edges != 3'd4)
      edges <= edges + 3'd1;
  end

  always_comb begin
    if (edges >= 3'd3)
      equal_result: assert (result[0] == result[1]);
    if (edges == 3'd4)
      equal_forward: assert (forward_bits[0] == forward_bits[1] && forward_zero[0] == forward_zero[1]
                             && forward_infinite[0] == forward_infinite[1] && forward_nan[0] == forward_nan[1]);
  end

endmodule
