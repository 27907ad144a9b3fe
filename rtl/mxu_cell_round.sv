// Round stage (A2) of a cell
//
// Second half of the accumulate loop: normalizes the window sum, rounds it to
// nearest even, applies the FP32 range and special values, and packs the
// result for the accumulator write. The same word, with its class flags, is
// registered for forwarding, so A1 never decodes an exponent on the loop.
module mxu_cell_round (
  input  logic        clk,
  input  logic        integer_kind,
  input  logic [31:0] integer_sum,
  input  logic [27:0] sum,
  input  logic [9:0]  exponent,
  input  logic        sign,
  input  logic        nan,
  input  logic        infinite,
  input  logic        infinite_sign,
  input  logic        zero_sign,
  output logic [31:0] result,
  output logic [31:0] forward_bits,
  output logic        forward_zero,
  output logic        forward_infinite,
  output logic        forward_nan
);

  import mxu_pkg::*;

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
  logic        carry;

  assign round_up = normalized[3] && (normalized[2:0] != '0 || normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + 25'(round_up);
  assign carry = rounded[24];

  // Result exponent and range, for both values of the rounding carry
  logic signed [9:0] exponent_plain;
  logic signed [9:0] exponent_carry;
  logic              overflow;
  logic              underflow;
  logic [7:0]        exponent_field;

  assign exponent_plain = $signed(exponent) + 10'sd1 - $signed({4'b0, leading_zeros});
  assign exponent_carry = $signed(exponent) + 10'sd2 - $signed({4'b0, leading_zeros});
  assign overflow = carry ? exponent_carry >= 10'sd255 : exponent_plain >= 10'sd255;
  assign underflow = carry ? exponent_carry <= 10'sd0 : exponent_plain <= 10'sd0;
  assign exponent_field = carry ? exponent_carry[7:0] : exponent_plain[7:0];

  // Packing
  logic [31:0] float_result;
  logic        float_zero;
  logic        float_infinite;

  always_comb begin
    float_result = {sign, exponent_field, rounded[22:0]};
    float_zero = 1'b0;
    float_infinite = 1'b0;
    if (nan) begin
      float_result = CANONICAL_NAN;
    end else if (infinite) begin
      float_result = {infinite_sign, 8'hFF, 23'b0};
      float_infinite = 1'b1;
    end else if (sum == '0) begin
      float_result = {zero_sign, 31'b0};
      float_zero = 1'b1;
    end else if (overflow) begin
      float_result = {sign, 8'hFF, 23'b0};
      float_infinite = 1'b1;
    end else if (underflow) begin
      float_result = {sign, 31'b0};
      float_zero = 1'b1;
    end
  end

  assign result = integer_kind ? integer_sum : float_result;

  // Forward register
  always_ff @(posedge clk) begin
    forward_bits <= result;
    forward_zero <= float_zero;
    forward_infinite <= float_infinite;
    forward_nan <= nan;
  end

endmodule
