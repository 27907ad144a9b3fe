// One grid cell: multiply, pair, align and round stages and four accumulators
//
// The cell adds the product term of one row and one column element into one of
// its four 32-bit accumulators. Each accumulator is written on its own gated
// clock at the end of A2. The accumulator read for an update and for the
// tile's read-out share one multiplexer in the M2 cycle, and the update's
// operand is unpacked before the M2 register, off the accumulate loop. The
// M1, M2 and A1 registers are split by class (integer or float), each half
// behind a clock gate that opens only for an update of its class.
module mxu_cell (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        multiply_integer_enable,
  input  logic        multiply_float_enable,
  input  logic        pair_integer_enable,
  input  logic        pair_float_enable,
  input  logic        align_integer_enable,
  input  logic        align_float_enable,
  input  logic [3:0]  accumulator_clock,
  input  logic [1:0]  format,
  input  logic [15:0] row_element,
  input  logic [15:0] column_element,
  input  logic [1:0]  pair_format,
  input  logic [1:0]  read_index,
  input  logic        pair_set,
  input  logic        forward_select,
  input  logic        result_integer,
  output logic [31:0] read_value
);

  import mxu_pkg::*;

  // Stage clocks
  logic multiply_integer_clock;
  logic multiply_float_clock;
  logic pair_integer_clock;
  logic pair_float_clock;
  logic align_integer_clock;
  logic align_float_clock;

  mxu_clock_gate multiply_integer_gate (
    .clk(clk),
    .enable(multiply_integer_enable),
    .test_enable(scan_en),
    .gated_clk(multiply_integer_clock)
  );

  mxu_clock_gate multiply_float_gate (
    .clk(clk),
    .enable(multiply_float_enable),
    .test_enable(scan_en),
    .gated_clk(multiply_float_clock)
  );

  mxu_clock_gate pair_integer_gate (
    .clk(clk),
    .enable(pair_integer_enable),
    .test_enable(scan_en),
    .gated_clk(pair_integer_clock)
  );

  mxu_clock_gate pair_float_gate (
    .clk(clk),
    .enable(pair_float_enable),
    .test_enable(scan_en),
    .gated_clk(pair_float_clock)
  );

  mxu_clock_gate align_integer_gate (
    .clk(clk),
    .enable(align_integer_enable),
    .test_enable(scan_en),
    .gated_clk(align_integer_clock)
  );

  mxu_clock_gate align_float_gate (
    .clk(clk),
    .enable(align_float_enable),
    .test_enable(scan_en),
    .gated_clk(align_float_clock)
  );

  // M1
  logic [17:0] integer_product0;
  logic [17:0] integer_product1;
  logic [15:0] product_big;
  logic [7:0]  product_small;
  logic [4:0]  product_shift;
  logic [9:0]  product_exponent;
  logic        product_sign;
  logic        product_subtract;
  logic        product_nan;
  logic        product_infinite;
  logic        product_zero;

  mxu_cell_multiply multiply (
    .integer_clock(multiply_integer_clock),
    .float_clock(multiply_float_clock),
    .format(format),
    .row_element(row_element),
    .column_element(column_element),
    .integer_product0(integer_product0),
    .integer_product1(integer_product1),
    .larger(product_big),
    .smaller(product_small),
    .shift(product_shift),
    .exponent(product_exponent),
    .sign(product_sign),
    .subtract(product_subtract),
    .term_nan(product_nan),
    .term_infinite(product_infinite),
    .term_zero(product_zero)
  );

  // M2
  logic [17:0] integer_term;
  logic [23:0] term_significand;
  logic [9:0]  term_exponent;
  logic        term_sign;
  logic        term_nan;
  logic        term_infinite;
  logic        term_zero;

  mxu_cell_pair pair (
    .integer_clock(pair_integer_clock),
    .float_clock(pair_float_clock),
    .format(pair_format),
    .integer_product0(integer_product0),
    .integer_product1(integer_product1),
    .larger(product_big),
    .smaller(product_small),
    .shift(product_shift),
    .exponent(product_exponent),
    .sign(product_sign),
    .subtract(product_subtract),
    .term_nan(product_nan),
    .term_infinite(product_infinite),
    .term_zero(product_zero),
    .integer_term(integer_term),
    .significand(term_significand),
    .term_exponent(term_exponent),
    .term_sign(term_sign),
    .nan(term_nan),
    .infinite(term_infinite),
    .zero(term_zero)
  );

  // Accumulator read and unpack
  logic [31:0] accumulator [4];
  logic [7:0]  read_exponent;
  logic        read_float;
  logic        read_zero;

  assign read_value = accumulator[read_index];
  assign read_exponent = read_value[30:23];
  assign read_float = pair_format != FMT_INT8;
  assign read_zero = read_exponent == 8'd0;

  logic [31:0] operand_bits;
  logic        operand_zero;
  logic        operand_infinite;
  logic        operand_nan;

  // SET starts from -0, or from 0 for INT8
  always_ff @(posedge clk) begin
    if (pair_set) begin
      operand_bits <= {read_float, 31'b0};
    end else begin
      operand_bits <= read_float && read_zero ? {read_value[31], 31'b0} : read_value;
    end
  end

  always_ff @(posedge pair_float_clock) begin
    if (pair_set) begin
      operand_zero <= 1'b1;
      operand_infinite <= 1'b0;
      operand_nan <= 1'b0;
    end else begin
      operand_zero <= read_zero;
      operand_infinite <= read_exponent == 8'hFF && read_value[22:0] == '0;
      operand_nan <= read_exponent == 8'hFF && read_value[22:0] != '0;
    end
  end

  // A1
  logic [31:0] forward_bits;
  logic        forward_zero;
  logic        forward_infinite;
  logic        forward_nan;
  logic [31:0] integer_sum;
  logic [27:0] aligned_sum;
  logic [9:0]  aligned_exponent;
  logic        aligned_sign;
  logic        aligned_nan;
  logic        aligned_infinite;
  logic        infinite_sign;
  logic        zero_sign;

  mxu_cell_align align (
    .integer_clock(align_integer_clock),
    .float_clock(align_float_clock),
    .forward_select(forward_select),
    .forward_bits(forward_bits),
    .forward_zero(forward_zero),
    .forward_infinite(forward_infinite),
    .forward_nan(forward_nan),
    .accumulator_bits(operand_bits),
    .accumulator_zero(operand_zero),
    .accumulator_infinite(operand_infinite),
    .accumulator_nan(operand_nan),
    .integer_term(integer_term),
    .term_significand(term_significand),
    .term_exponent(term_exponent),
    .term_sign(term_sign),
    .term_nan(term_nan),
    .term_infinite(term_infinite),
    .term_zero(term_zero),
    .integer_sum(integer_sum),
    .sum(aligned_sum),
    .exponent(aligned_exponent),
    .sign(aligned_sign),
    .nan(aligned_nan),
    .infinite(aligned_infinite),
    .infinite_sign(infinite_sign),
    .zero_sign(zero_sign)
  );

  // A2
  logic [31:0] result;

  mxu_cell_round round (
    .clk(clk),
    .integer_kind(result_integer),
    .integer_sum(integer_sum),
    .sum(aligned_sum),
    .exponent(aligned_exponent),
    .sign(aligned_sign),
    .nan(aligned_nan),
    .infinite(aligned_infinite),
    .infinite_sign(infinite_sign),
    .zero_sign(zero_sign),
    .result(result),
    .forward_bits(forward_bits),
    .forward_zero(forward_zero),
    .forward_infinite(forward_infinite),
    .forward_nan(forward_nan)
  );

  // Accumulators
  for (genvar k = 0; k < 4; k++) begin : bank
    logic [31:0] word;

    always_ff @(posedge accumulator_clock[k]) begin
      word <= result;
    end

    assign accumulator[k] = word;
  end

endmodule
