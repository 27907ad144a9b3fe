// Align and round stages of a cell, each twice, for terms that agree as the
// pair stage check proves: a NaN or infinite term may differ in significand
// and exponent, and a zero term in exponent. The accumulator and forward
// operands are free inputs shared by both copies.
module survivor_align_stage (
  input  logic        clk,
  input  logic        integer_next,
  input  logic        float_next,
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
  input  logic [23:0] term_significand [2],
  input  logic [9:0]  term_exponent [2],
  input  logic        term_sign,
  input  logic        term_nan,
  input  logic        term_infinite,
  input  logic        term_zero
);

  // Stage clocks
  // Each half of A1 opens on a class flop of its own, set at the edge before
  // from a free input, as the tile's pair_integer_update and pair_float_update
  // are. Both copies take the same gated clocks, so every enable sequence of
  // the tile is covered, including ones with both halves open.
  logic integer_update = 1'b0;
  logic float_update = 1'b0;

  always_ff @(posedge clk) begin
    integer_update <= integer_next;
    float_update <= float_next;
  end

  logic integer_clock;
  logic float_clock;

  mxu_clock_gate integer_gate (
    .clk, .enable(integer_update), .test_enable(1'b0), .gated_clk(integer_clock)
  );

  mxu_clock_gate float_gate (
    .clk, .enable(float_update), .test_enable(1'b0), .gated_clk(float_clock)
  );

  // Pair terms
  always_comb begin
    if (!term_nan && !term_infinite) begin
      assume (term_significand[0] == term_significand[1]);
      if (!term_zero || term_significand[0] != '0)
        assume (term_exponent[0] == term_exponent[1]);
    end
  end

  // A zero float operand has no fraction bits. The cell clears them when it
  // reads a zero accumulator for a float update, a SET starts from a signed
  // zero, and a forwarded zero is the signed zero of a float update, since a
  // float update forwards only from a float update. The operand's bits and
  // its flags load at the same edge for a float update, the flags on the M2
  // float clock.
  always_comb begin
    if (float_update) begin
      if (accumulator_zero)
        assume (accumulator_bits[22:0] == '0);
      if (forward_zero)
        assume (forward_bits[22:0] == '0);
    end
  end

  logic [31:0] integer_sum [2];
  logic [27:0] sum [2];
  logic [9:0]  exponent [2];
  logic        sign [2];
  logic        nan [2];
  logic        infinite [2];
  logic        infinite_sign [2];
  logic        zero_sign [2];

  for (genvar copy = 0; copy < 2; copy++) begin : stages
    mxu_cell_align align (
      .integer_clock, .float_clock, .forward_select, .forward_bits, .forward_zero, .forward_infinite, .forward_nan,
      .accumulator_bits, .accumulator_zero, .accumulator_infinite, .accumulator_nan,
      .integer_term, .term_significand(term_significand[copy]), .term_exponent(term_exponent[copy]),
      .term_sign, .term_nan, .term_infinite, .term_zero,
      .integer_sum(integer_sum[copy]), .sum(sum[copy]), .exponent(exponent[copy]), .sign(sign[copy]),
      .nan(nan[copy]), .infinite(infinite[copy]), .infinite_sign(infinite_sign[copy]),
      .zero_sign(zero_sign[copy])
    );
  end

  // Each half of A1 agrees once it has loaded, the float half but for the
  // exponent beside a zero sum and for sum, sign and exponent of a NaN or
  // infinity. A closed half holds while updates of the other class pass, and
  // A2 reads only the half of the update's own class.
  logic integer_loaded = 1'b0;
  logic float_loaded = 1'b0;

  always_ff @(posedge integer_clock) begin
    integer_loaded <= 1'b1;
  end

  always_ff @(posedge float_clock) begin
    float_loaded <= 1'b1;
  end

  always_comb begin
    if (integer_loaded)
      equal_integer: assert (integer_sum[0] == integer_sum[1]);
    if (float_loaded) begin
      equal_a1: assert (nan[0] == nan[1] && infinite[0] == infinite[1] && infinite_sign[0] == infinite_sign[1]
                        && zero_sign[0] == zero_sign[1]
                        && (nan[0] || infinite[0] || (sum[0] == sum[1] && sign[0] == sign[1]
                            && (exponent[0] == exponent[1] || sum[0] == '0))));
    end
  end

endmodule

module survivor_round_stage (
  input  logic        clk,
  input  logic        integer_kind,
  input  logic [31:0] integer_sum,
  input  logic [27:0] sum [2],
  input  logic [9:0]  exponent [2],
  input  logic        sign [2],
  input  logic        nan,
  input  logic        infinite,
  input  logic        infinite_sign,
  input  logic        zero_sign
);

  // A1 registers that agree as the align stage check proves
  always_comb begin
    if (!integer_kind && !nan && !infinite) begin
      assume (sum[0] == sum[1] && sign[0] == sign[1]);
      if (sum[0] != '0)
        assume (exponent[0] == exponent[1]);
    end
  end

  logic [31:0] result [2];
  logic [31:0] forward_bits [2];
  logic        forward_zero [2];
  logic        forward_infinite [2];
  logic        forward_nan [2];
  logic        forward_integer;

  always_ff @(posedge clk) begin
    forward_integer <= integer_kind;
  end

  for (genvar copy = 0; copy < 2; copy++) begin : stages
    mxu_cell_round round (
      .clk, .integer_kind, .integer_sum, .sum(sum[copy]), .exponent(exponent[copy]), .sign(sign[copy]), .nan,
      .infinite, .infinite_sign, .zero_sign, .result(result[copy]), .forward_bits(forward_bits[copy]),
      .forward_zero(forward_zero[copy]), .forward_infinite(forward_infinite[copy]),
      .forward_nan(forward_nan[copy])
    );
  end

  // The accumulator write and the forward register agree, the flags only
  // after a float update, as only a float update reads them.
  logic filled = 1'b0;

  always_ff @(posedge clk) begin
    filled <= 1'b1;
  end

  always_comb begin
    equal_result: assert (result[0] == result[1]);
    if (filled) begin
      equal_forward_bits: assert (forward_bits[0] == forward_bits[1]);
      if (!forward_integer)
        equal_forward_flags: assert (forward_zero[0] == forward_zero[1] && forward_infinite[0] == forward_infinite[1]
                                     && forward_nan[0] == forward_nan[1]);
    end
  end

endmodule
