// Multiply and pair stages of one cell, as written and with a mutant, from the
// same elements. The pair stage takes the format one edge later, as the tile
// registers it. CHECK_PAIR names the difference that the mutant may show.
module survivor_pair_stage (
  input  logic        clk,
  input  logic [1:0]  format,
  input  logic [15:0] row_element,
  input  logic [15:0] column_element
);

  import mxu_pkg::*;

  logic [1:0] multiply_format;
  logic [1:0] pair_format;

  always_ff @(posedge clk) begin
    multiply_format <= format;
    pair_format <= multiply_format;
  end

  logic [17:0] integer_term [2];
  logic [23:0] significand [2];
  logic [9:0]  term_exponent [2];
  logic        term_sign [2];
  logic        nan [2];
  logic        infinite [2];
  logic        zero [2];

  for (genvar copy = 0; copy < 2; copy++) begin : stages
    logic [17:0] integer_product0;
    logic [17:0] integer_product1;
    logic [15:0] larger;
    logic [7:0]  smaller;
    logic [4:0]  shift;
    logic [9:0]  exponent;
    logic        sign;
    logic        subtract;
    logic        product_nan;
    logic        product_infinite;
    logic        product_zero;

    if (copy == 0) begin : written
      mxu_cell_multiply multiply (
        .clk, .format, .row_element, .column_element, .integer_product0, .integer_product1, .larger,
        .smaller, .shift, .exponent, .sign, .subtract, .term_nan(product_nan),
        .term_infinite(product_infinite), .term_zero(product_zero)
      );

      mxu_cell_pair pair (
        .clk, .format(multiply_format), .integer_product0, .integer_product1, .larger, .smaller, .shift,
        .exponent, .sign, .subtract, .term_nan(product_nan), .term_infinite(product_infinite),
        .term_zero(product_zero), .integer_term(integer_term[copy]), .significand(significand[copy]),
        .term_exponent(term_exponent[copy]), .term_sign(term_sign[copy]), .nan(nan[copy]),
        .infinite(infinite[copy]), .zero(zero[copy])
      );
    end else begin : mutated
      mxu_cell_multiply_mutant multiply (
        .clk, .format, .row_element, .column_element, .integer_product0, .integer_product1, .larger,
        .smaller, .shift, .exponent, .sign, .subtract, .term_nan(product_nan),
        .term_infinite(product_infinite), .term_zero(product_zero)
      );

      mxu_cell_pair_mutant pair (
        .clk, .format(multiply_format), .integer_product0, .integer_product1, .larger, .smaller, .shift,
        .exponent, .sign, .subtract, .term_nan(product_nan), .term_infinite(product_infinite),
        .term_zero(product_zero), .integer_term(integer_term[copy]), .significand(significand[copy]),
        .term_exponent(term_exponent[copy]), .term_sign(term_sign[copy]), .nan(nan[copy]),
        .infinite(infinite[copy]), .zero(zero[copy])
      );
    end
  end

  // A NaN or infinite term leaves significand and exponent unused, and a zero
  // term its exponent
  logic same_flags;
  logic same_term;
  logic same_value;

  assign same_flags = integer_term[0] == integer_term[1] && term_sign[0] == term_sign[1] && nan[0] == nan[1]
                      && infinite[0] == infinite[1] && zero[0] == zero[1];
  assign same_term = same_flags && significand[0] == significand[1] && term_exponent[0] == term_exponent[1];
  assign same_value = same_flags && (nan[0] || infinite[0] || (significand[0] == significand[1]
                      && (term_exponent[0] == term_exponent[1] || (zero[0] && significand[0] == '0))));

  // Checks start once both stages hold elements that entered them
  logic [1:0] filled = 2'd0;

  always_ff @(posedge clk) begin
    if (filled != 2'd2)
      filled <= filled + 2'd1;
  end

  always_comb begin
    if (filled == 2'd2) begin
`ifdef CHECK_PAIR_EQUAL
      pair_equal: assert (same_term);
`elsif CHECK_PAIR_VALUE
      pair_value: assert (same_value);
`else
      missing_check: assert (1'b0);
`endif
    end
  end

endmodule
