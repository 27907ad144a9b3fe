// Align stage (A1) of a cell
//
// First half of the two-cycle accumulate loop. The accumulator operand comes
// either from the M2 register or, for an update of the same accumulator two
// cycles after the previous one, from the forward register of A2. The operands
// are ordered by magnitude, so the 28-bit window sum (carry, 24 bits, guard,
// round, sticky) is never negative and A2 only normalizes and rounds it. The
// integer and float halves of the A1 register have clocks of their own.
module mxu_cell_align (
  input  logic        integer_clock,
  input  logic        float_clock,
  input  logic        forward_select,
  input  logic [31:0] forward_bits,
  input  logic        forward_zero,
  input  logic        forward_infinite,
  input  logic        forward_nan,
  input  logic [31:0] accumulator_bits,
  input  logic        accumulator_zero,
  input  logic        accumulator_infinite,
  input  logic        accumulator_nan,
  input  logic [17:0] integer_term,
  input  logic [23:0] term_significand,
  input  logic [9:0]  term_exponent,
  input  logic        term_sign,
  input  logic        term_nan,
  input  logic        term_infinite,
  input  logic        term_zero,
  output logic [31:0] integer_sum,
  output logic [27:0] sum,
  output logic [9:0]  exponent,
  output logic        sign,
  output logic        nan,
  output logic        infinite,
  output logic        infinite_sign,
  output logic        zero_sign
);

  // Accumulator operand
  logic [31:0] operand_bits;
  logic        operand_zero;
  logic        operand_infinite;
  logic        operand_nan;

  assign operand_bits = forward_select ? forward_bits : accumulator_bits;
  assign operand_zero = forward_select ? forward_zero : accumulator_zero;
  assign operand_infinite = forward_select ? forward_infinite : accumulator_infinite;
  assign operand_nan = forward_select ? forward_nan : accumulator_nan;

  logic              operand_sign;
  logic signed [9:0] operand_exponent;
  logic [23:0]       operand_significand;

  assign operand_sign = operand_bits[31];
  assign operand_exponent = {2'b0, operand_bits[30:23]};
  assign operand_significand = {!operand_zero, operand_bits[22:0]};

  // Magnitude order
  logic signed [10:0] term_lead;
  logic signed [10:0] operand_lead;
  logic               term_larger;

  assign term_lead = 11'($signed(term_exponent)) - 11'(operand_exponent);
  assign operand_lead = 11'(operand_exponent) - 11'($signed(term_exponent));
  assign term_larger = operand_zero || (!term_zero && (term_lead > 0 || (term_lead == 0 && term_significand > operand_significand)));

  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [10:0] distance;
  logic [4:0]  shift;

  assign big_significand = term_larger ? term_significand : operand_significand;
  assign small_significand = term_larger ? operand_significand : term_significand;
  assign distance = term_larger ? term_lead : operand_lead;
  assign shift = distance[10:5] != '0 ? 5'd31 : distance[4:0];

  // Alignment
  logic [59:0] small_extended;
  logic [27:0] big_window;
  logic [27:0] small_window;

  assign big_window = {1'b0, big_significand, 3'b0};
  assign small_extended = {1'b0, small_significand, 35'b0} >> shift;
  assign small_window = {small_extended[59:33], small_extended[32] || (small_extended[31:0] != '0)};

  logic subtract;

  assign subtract = operand_sign ^ term_sign;

  // Special results
  logic special_nan;
  logic special_infinite;

  assign special_nan = operand_nan || term_nan || (operand_infinite && term_infinite && operand_sign != term_sign);
  assign special_infinite = !special_nan && (operand_infinite || term_infinite);

  // A1 register
  always_ff @(posedge integer_clock) begin
    integer_sum <= operand_bits + {{14{integer_term[17]}}, integer_term};
  end

  always_ff @(posedge float_clock) begin
    sum <= subtract ? big_window - small_window : big_window + small_window;
    exponent <= term_larger ? term_exponent : operand_exponent;
    sign <= term_larger ? term_sign : operand_sign;
    nan <= special_nan;
    infinite <= special_infinite;
    infinite_sign <= operand_infinite ? operand_sign : term_sign;
    zero_sign <= operand_zero && term_zero && operand_sign && term_sign;
  end

endmodule
