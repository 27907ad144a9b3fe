// Pair stage (M2) of a cell
//
// Forms the term that the accumulate loop adds. For FP8 the two products are
// added in a 28-bit window (carry, 24 result bits, guard, round, sticky) and
// rounded once to a 24-bit significand, ties to even. A BF16 product passes
// exactly, and the INT8 products are summed in two's complement. Each half of
// the M2 register is clocked only for updates of its own class.
module mxu_cell_pair (
  input  logic        integer_clock,
  input  logic        float_clock,
  input  logic [1:0]  format,
  input  logic [17:0] integer_product0,
  input  logic [17:0] integer_product1,
  input  logic [15:0] larger,
  input  logic [7:0]  smaller,
  input  logic [4:0]  shift,
  input  logic [9:0]  exponent,
  input  logic        sign,
  input  logic        subtract,
  input  logic        term_nan,
  input  logic        term_infinite,
  input  logic        term_zero,
  output logic [17:0] integer_term,
  output logic [23:0] significand,
  output logic [9:0]  term_exponent,
  output logic        term_sign,
  output logic        nan,
  output logic        infinite,
  output logic        zero
);

  import mxu_pkg::*;

  // Alignment of the smaller product
  logic [59:0] small_extended;
  logic [27:0] big_window;
  logic [27:0] small_window;

  assign big_window = {1'b0, larger[15:8], 19'b0};
  assign small_extended = {1'b0, smaller, 51'b0} >> shift;
  assign small_window = {small_extended[59:33], small_extended[32] || (small_extended[31:0] != '0)};

  // Exact sum, never negative
  logic [27:0] sum;

  assign sum = subtract ? big_window - small_window : big_window + small_window;

  // Normalization
  logic [5:0]  leading_zeros;
  logic [27:0] normalized;

  mxu_cell_leading_zeros count_zeros (
    .value({sum, 4'hF}),
    .count(leading_zeros)
  );

  assign normalized = sum << leading_zeros;

  // Rounding to nearest even
  logic [24:0] rounded;
  logic        round_up;

  assign round_up = normalized[3] && (normalized[2:0] != '0 || normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + 25'(round_up);

  logic [23:0] pair_significand;
  logic [9:0]  pair_exponent;
  logic        pair_cancelled;
  logic        pair_zero;

  assign pair_significand = rounded[24] ? 24'h800000 : rounded[23:0];
  assign pair_exponent = exponent + 10'd1 - 10'(leading_zeros) + 10'(rounded[24]);
  assign pair_cancelled = sum == '0 && !term_zero;
  assign pair_zero = sum == '0 && !term_nan && !term_infinite;

  // M2 register
  always_ff @(posedge integer_clock) begin
    integer_term <= integer_product0 + integer_product1;
  end

  always_ff @(posedge float_clock) begin
    nan <= term_nan;
    infinite <= term_infinite;
    if (format == FMT_BF16) begin
      significand <= {larger, 8'b0};
      term_exponent <= exponent;
      term_sign <= sign;
      zero <= term_zero;
    end else begin
      significand <= pair_significand;
      term_exponent <= pair_exponent;
      term_sign <= sign && !(pair_cancelled && pair_zero);
      zero <= pair_zero;
    end
  end

endmodule
