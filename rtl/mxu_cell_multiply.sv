// Multiply stage (M1) of a cell
//
// Two 9-bit signed arrays form the products of every format: INT8 operands are
// sign-extended, and float significands enter unsigned and left-aligned, so a
// nonzero float product has its leading one at bit 15 or 14. Float products are
// normalized here, and the FP8 pair is ordered by magnitude, with the shift that
// aligns the smaller product to the larger. The integer and float halves of
// the M1 register are clocked only for updates of their own class.
module mxu_cell_multiply (
  input  logic        integer_clock,
  input  logic        float_clock,
  input  logic [1:0]  format,
  input  logic [15:0] row_element,
  input  logic [15:0] column_element,
  output logic [17:0] integer_product0,
  output logic [17:0] integer_product1,
  output logic [15:0] larger,
  output logic [7:0]  smaller,
  output logic [4:0]  shift,
  output logic [9:0]  exponent,
  output logic        sign,
  output logic        subtract,
  output logic        term_nan,
  output logic        term_infinite,
  output logic        term_zero
);

  import mxu_pkg::*;

  // Operand decode
  logic [8:0]        x_operand [2];
  logic [8:0]        y_operand [2];
  logic signed [8:0] x_exponent [2];
  logic signed [8:0] y_exponent [2];
  logic              x_sign [2];
  logic              y_sign [2];
  logic              x_zero [2];
  logic              y_zero [2];
  logic              x_infinite [2];
  logic              y_infinite [2];
  logic              x_nan [2];
  logic              y_nan [2];

  for (genvar k = 0; k < 2; k++) begin : pair
    mxu_cell_decode #(
      .HIGH_BYTE(k == 1)
    ) x_decode (
      .format(format),
      .element(row_element),
      .operand(x_operand[k]),
      .exponent(x_exponent[k]),
      .sign(x_sign[k]),
      .zero(x_zero[k]),
      .infinite(x_infinite[k]),
      .nan(x_nan[k])
    );

    mxu_cell_decode #(
      .HIGH_BYTE(k == 1)
    ) y_decode (
      .format(format),
      .element(column_element),
      .operand(y_operand[k]),
      .exponent(y_exponent[k]),
      .sign(y_sign[k]),
      .zero(y_zero[k]),
      .infinite(y_infinite[k]),
      .nan(y_nan[k])
    );
  end

  // Multipliers
  logic signed [17:0] product [2];

  assign product[0] = $signed(x_operand[0]) * $signed(y_operand[0]);
  assign product[1] = $signed(x_operand[1]) * $signed(y_operand[1]);

  // Product classes
  logic product_sign [2];
  logic product_nan [2];
  logic product_infinite [2];
  logic product_zero [2];

  for (genvar k = 0; k < 2; k++) begin : product_class
    assign product_sign[k] = x_sign[k] ^ y_sign[k];
    assign product_nan[k] = x_nan[k] || y_nan[k] || (x_infinite[k] && y_zero[k]) || (x_zero[k] && y_infinite[k]);
    assign product_infinite[k] = !product_nan[k] && (x_infinite[k] || y_infinite[k]);
    assign product_zero[k] = !product_nan[k] && !product_infinite[k] && (x_zero[k] || y_zero[k]);
  end

  // Product exponents
  logic signed [9:0] exponent_sum [2];
  logic signed [9:0] exponent_difference;

  assign exponent_sum[0] = 10'(x_exponent[0]) + 10'(y_exponent[0]);
  assign exponent_sum[1] = 10'(x_exponent[1]) + 10'(y_exponent[1]);
  assign exponent_difference = exponent_sum[0] - exponent_sum[1];

  // Normalization
  logic              leading [2];
  logic [15:0]       normalized [2];
  logic signed [9:0] product_exponent [2];

  for (genvar k = 0; k < 2; k++) begin : normalize
    assign leading[k] = product[k][15];
    assign normalized[k] = leading[k] ? product[k][15:0] : {product[k][14:0], 1'b0};
    assign product_exponent[k] = exponent_sum[k] + 10'sd127 + 10'(leading[k]);
  end

  // FP8 pair ordering
  logic signed [9:0] distance;
  logic [9:0]        distance_magnitude;
  logic              swap;

  always_comb begin
    distance = exponent_difference;
    if (leading[0] && !leading[1]) begin
      distance = exponent_difference + 10'sd1;
    end else if (!leading[0] && leading[1]) begin
      distance = exponent_difference - 10'sd1;
    end
  end

  assign swap = product_zero[0] || (!product_zero[1] && (distance < 0 || (distance == 0 && normalized[1][15:8] > normalized[0][15:8])));
  assign distance_magnitude = distance < 0 ? 10'(-distance) : 10'(distance);

  // Term classes
  logic is_bf16;
  logic pair_nan;
  logic pair_infinite;
  logic pair_zero;
  logic pair_sign;

  assign is_bf16 = format == FMT_BF16;
  assign pair_nan = product_nan[0] || product_nan[1] || (product_infinite[0] && product_infinite[1] && product_sign[0] != product_sign[1]);
  assign pair_infinite = !pair_nan && (product_infinite[0] || product_infinite[1]);
  assign pair_zero = product_zero[0] && product_zero[1];

  always_comb begin
    if (pair_infinite) begin
      pair_sign = product_infinite[0] ? product_sign[0] : product_sign[1];
    end else if (pair_zero) begin
      pair_sign = product_sign[0] && product_sign[1];
    end else begin
      pair_sign = swap ? product_sign[1] : product_sign[0];
    end
  end

  // M1 register
  always_ff @(posedge integer_clock) begin
    integer_product0 <= product[0];
    integer_product1 <= product[1];
  end

  always_ff @(posedge float_clock) begin
    if (is_bf16) begin
      larger <= normalized[0];
      smaller <= '0;
      shift <= '0;
      exponent <= product_exponent[0];
      sign <= product_sign[0];
      subtract <= 1'b0;
      term_nan <= product_nan[0];
      term_infinite <= product_infinite[0];
      term_zero <= product_zero[0];
    end else begin
      larger <= {swap ? normalized[1][15:8] : normalized[0][15:8], 8'b0};
      smaller <= swap ? normalized[0][15:8] : normalized[1][15:8];
      shift <= distance_magnitude > 10'd31 ? 5'd31 : distance_magnitude[4:0];
      exponent <= swap ? product_exponent[1] : product_exponent[0];
      sign <= pair_sign;
      subtract <= product_sign[0] ^ product_sign[1];
      term_nan <= pair_nan;
      term_infinite <= pair_infinite;
      term_zero <= pair_zero;
    end
  end

endmodule
