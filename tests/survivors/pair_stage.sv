// Multiply and pair stages of one cell, as written and with a mutant, from the
// same elements. The pair stage takes the format one edge later, as the tile
// registers it. CHECK_PAIR names the difference that the mutant may show.
module survivor_pair_stage (
  input  logic        clk,
  input  logic        integer_next,
  input  logic        float_next,
  input  logic [1:0]  format,
  input  logic [15:0] row_element,
  input  logic [15:0] column_element
);

  import mxu_pkg::*;

  survivor_clock_steps steps (.clk);

  logic [1:0] multiply_format;

  always_ff @(posedge clk) begin
    multiply_format <= format;
  end

  // Stage clocks
  // The multiply halves open on free enables, in any mix of classes and
  // formats, and each pair half opens at the edge after its multiply half, as
  // the tile's class flops pass the update on. Both copies take the same
  // gated clocks, so every enable sequence of the tile is covered.
  logic multiply_integer_update = 1'b0;
  logic multiply_float_update = 1'b0;
  logic pair_integer_update = 1'b0;
  logic pair_float_update = 1'b0;

  always_ff @(posedge clk) begin
    multiply_integer_update <= integer_next;
    multiply_float_update <= float_next;
    pair_integer_update <= multiply_integer_update;
    pair_float_update <= multiply_float_update;
  end

  logic multiply_integer_clock;
  logic multiply_float_clock;
  logic pair_integer_clock;
  logic pair_float_clock;

  mxu_clock_gate multiply_integer_gate (
    .clk, .enable(multiply_integer_update), .test_enable(1'b0), .gated_clk(multiply_integer_clock)
  );

  mxu_clock_gate multiply_float_gate (
    .clk, .enable(multiply_float_update), .test_enable(1'b0), .gated_clk(multiply_float_clock)
  );

  mxu_clock_gate pair_integer_gate (
    .clk, .enable(pair_integer_update), .test_enable(1'b0), .gated_clk(pair_integer_clock)
  );

  mxu_clock_gate pair_float_gate (
    .clk, .enable(pair_float_update), .test_enable(1'b0), .gated_clk(pair_float_clock)
  );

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
        .integer_clock(multiply_integer_clock), .float_clock(multiply_float_clock), .format, .row_element, .column_element, .integer_product0, .integer_product1, .larger,
        .smaller, .shift, .exponent, .sign, .subtract, .term_nan(product_nan),
        .term_infinite(product_infinite), .term_zero(product_zero)
      );

      mxu_cell_pair pair (
        .integer_clock(pair_integer_clock), .float_clock(pair_float_clock), .format(multiply_format), .integer_product0, .integer_product1, .larger, .smaller, .shift,
        .exponent, .sign, .subtract, .term_nan(product_nan), .term_infinite(product_infinite),
        .term_zero(product_zero), .integer_term(integer_term[copy]), .significand(significand[copy]),
        .term_exponent(term_exponent[copy]), .term_sign(term_sign[copy]), .nan(nan[copy]),
        .infinite(infinite[copy]), .zero(zero[copy])
      );
    end else begin : mutated
      mxu_cell_multiply_mutant multiply (
        .integer_clock(multiply_integer_clock), .float_clock(multiply_float_clock), .format, .row_element, .column_element, .integer_product0, .integer_product1, .larger,
        .smaller, .shift, .exponent, .sign, .subtract, .term_nan(product_nan),
        .term_infinite(product_infinite), .term_zero(product_zero)
      );

      mxu_cell_pair_mutant pair (
        .integer_clock(pair_integer_clock), .float_clock(pair_float_clock), .format(multiply_format), .integer_product0, .integer_product1, .larger, .smaller, .shift,
        .exponent, .sign, .subtract, .term_nan(product_nan), .term_infinite(product_infinite),
        .term_zero(product_zero), .integer_term(integer_term[copy]), .significand(significand[copy]),
        .term_exponent(term_exponent[copy]), .term_sign(term_sign[copy]), .nan(nan[copy]),
        .infinite(infinite[copy]), .zero(zero[copy])
      );
    end
  end

  // A NaN or infinite term leaves significand and exponent unused, and a zero
  // term its exponent
  logic same_integer;
  logic same_flags;
  logic same_term;
  logic same_value;

  assign same_integer = integer_term[0] == integer_term[1];
  assign same_flags = term_sign[0] == term_sign[1] && nan[0] == nan[1] && infinite[0] == infinite[1]
                      && zero[0] == zero[1];
  assign same_term = same_flags && significand[0] == significand[1] && term_exponent[0] == term_exponent[1];
  assign same_value = same_flags && (nan[0] || infinite[0] || (significand[0] == significand[1]
                      && (term_exponent[0] == term_exponent[1] || (zero[0] && significand[0] == '0))));

  // Each half of the pair stage is checked once it has loaded. A closed half
  // holds its value while updates of the other class pass, and only the next
  // half of the same class reads it.
  logic integer_loaded = 1'b0;
  logic float_loaded = 1'b0;

  always_ff @(posedge pair_integer_clock) begin
    integer_loaded <= 1'b1;
  end

  always_ff @(posedge pair_float_clock) begin
    float_loaded <= 1'b1;
  end

  always_comb begin
    if (integer_loaded)
      pair_integer: assert (same_integer);
    if (float_loaded) begin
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
