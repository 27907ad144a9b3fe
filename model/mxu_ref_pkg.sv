// Reference arithmetic of one cell
package mxu_ref_pkg;

  localparam logic [1:0] FORMAT_BF16 = 2'd0;
  localparam logic [1:0] FORMAT_E4M3 = 2'd1;
  localparam logic [1:0] FORMAT_E5M2 = 2'd2;
  localparam logic [1:0] FORMAT_INT8 = 2'd3;

  localparam logic [31:0] NAN_WORD = 32'h7FC00000;

  // Bit POINT of an exact sum weighs 2^0. Exact BF16 products reach from
  // 2^-266 to just below 2^257, so 600 bits hold every sum and its carry.
  localparam int WIDTH = 600;
  localparam int POINT = 300;

  typedef enum logic [1:0] {
    KIND_ZERO,
    KIND_FINITE,
    KIND_INFINITY,
    KIND_NAN
  } kind_t;

  // Finite value is significand * 2^exponent
  typedef struct packed {
    kind_t kind;
    logic sign;
    logic [47:0] significand;
    int exponent;
  } number_t;

  function automatic number_t make_number(input kind_t kind, input logic sign,
                                          input logic [47:0] significand, input int exponent);
    number_t value;
    value.kind = kind;
    value.sign = sign;
    value.significand = significand;
    value.exponent = exponent;
    return value;
  endfunction

  function automatic number_t make_special(input kind_t kind, input logic sign);
    return make_number(kind, sign, '0, 0);
  endfunction

  // Decoding

  function automatic number_t decode_fp32(input logic [31:0] bits);
    logic sign = bits[31];
    logic [7:0] field = bits[30:23];
    logic [22:0] fraction = bits[22:0];
    if (field == 8'hFF)
      return make_special(fraction == '0 ? KIND_INFINITY : KIND_NAN, sign);
    if (field == 8'h00)
      return make_special(KIND_ZERO, sign);
    return make_number(KIND_FINITE, sign, 48'({1'b1, fraction}), int'(field) - 150);
  endfunction

  function automatic number_t decode_bf16(input logic [15:0] bits);
    logic sign = bits[15];
    logic [7:0] field = bits[14:7];
    logic [6:0] fraction = bits[6:0];
    if (field == 8'hFF)
      return make_special(fraction == '0 ? KIND_INFINITY : KIND_NAN, sign);
    if (field == 8'h00)
      return make_special(KIND_ZERO, sign);
    return make_number(KIND_FINITE, sign, 48'({1'b1, fraction}), int'(field) - 134);
  endfunction

  function automatic number_t decode_e4m3(input logic [7:0] bits);
    logic sign = bits[7];
    logic [3:0] field = bits[6:3];
    logic [2:0] fraction = bits[2:0];
    if (field == 4'hF && fraction == 3'h7)
      return make_special(KIND_NAN, sign);
    if (field == 4'h0 && fraction == '0)
      return make_special(KIND_ZERO, sign);
    if (field == 4'h0)
      return make_number(KIND_FINITE, sign, 48'(fraction), -9);
    return make_number(KIND_FINITE, sign, 48'({1'b1, fraction}), int'(field) - 10);
  endfunction

  function automatic number_t decode_e5m2(input logic [7:0] bits);
    logic sign = bits[7];
    logic [4:0] field = bits[6:2];
    logic [1:0] fraction = bits[1:0];
    if (field == 5'h1F)
      return make_special(fraction == '0 ? KIND_INFINITY : KIND_NAN, sign);
    if (field == 5'h00 && fraction == '0)
      return make_special(KIND_ZERO, sign);
    if (field == 5'h00)
      return make_number(KIND_FINITE, sign, 48'(fraction), -16);
    return make_number(KIND_FINITE, sign, 48'({1'b1, fraction}), int'(field) - 17);
  endfunction

  // Exact product

  function automatic number_t multiply(input number_t x, input number_t y);
    logic sign = x.sign ^ y.sign;
    if (x.kind == KIND_NAN || y.kind == KIND_NAN)
      return make_special(KIND_NAN, 1'b0);
    if (x.kind == KIND_INFINITY || y.kind == KIND_INFINITY) begin
      if (x.kind == KIND_ZERO || y.kind == KIND_ZERO)
        return make_special(KIND_NAN, 1'b0);
      return make_special(KIND_INFINITY, sign);
    end
    if (x.kind == KIND_ZERO || y.kind == KIND_ZERO)
      return make_special(KIND_ZERO, sign);
    return make_number(KIND_FINITE, sign, x.significand * y.significand, x.exponent + y.exponent);
  endfunction

  // Rounding to 24 bits, ties to even

  function automatic number_t round_nearest_even(input logic sign, input logic [WIDTH-1:0] magnitude);
    int top = 0;
    logic [WIDTH-1:0] normalized;
    logic [24:0] kept;
    logic guard;
    logic sticky;
    int exponent;

    for (int i = 0; i < WIDTH; i++)
      if (magnitude[i])
        top = i;

    normalized = magnitude << (WIDTH - 1 - top);
    kept = {1'b0, normalized[WIDTH-1 -: 24]};
    guard = normalized[WIDTH-25];
    sticky = |normalized[WIDTH-26:0];
    exponent = top - 23 - POINT;

    if (guard && (sticky || kept[0]))
      kept = kept + 25'd1;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end

    return make_number(KIND_FINITE, sign, 48'(kept), exponent);
  endfunction

  // Exact sum, rounded once

  function automatic number_t add(input number_t a, input number_t b);
    logic [WIDTH-1:0] magnitude_a;
    logic [WIDTH-1:0] magnitude_b;
    logic [WIDTH-1:0] magnitude;
    logic sign;

    if (a.kind == KIND_NAN || b.kind == KIND_NAN)
      return make_special(KIND_NAN, 1'b0);
    if (a.kind == KIND_INFINITY && b.kind == KIND_INFINITY && a.sign != b.sign)
      return make_special(KIND_NAN, 1'b0);
    if (a.kind == KIND_INFINITY)
      return a;
    if (b.kind == KIND_INFINITY)
      return b;

    magnitude_a = WIDTH'(a.significand) << (a.exponent + POINT);
    magnitude_b = WIDTH'(b.significand) << (b.exponent + POINT);
    if (a.sign == b.sign) begin
      magnitude = magnitude_a + magnitude_b;
      sign = a.sign;
    end else if (magnitude_a >= magnitude_b) begin
      magnitude = magnitude_a - magnitude_b;
      sign = a.sign;
    end else begin
      magnitude = magnitude_b - magnitude_a;
      sign = b.sign;
    end

    if (magnitude == '0)
      return make_special(KIND_ZERO, a.sign & b.sign);
    return round_nearest_even(sign, magnitude);
  endfunction

  // Range rules and packing

  // A finite value here always comes from round_nearest_even, so its
  // significand has exactly 24 bits with bit 23 set.
  function automatic logic [31:0] encode_fp32(input number_t value);
    int scale = value.exponent + 23;
    case (value.kind)
      KIND_NAN: return NAN_WORD;
      KIND_INFINITY: return {value.sign, 8'hFF, 23'd0};
      KIND_ZERO: return {value.sign, 31'd0};
      default: begin
        if (scale >= 128)
          return {value.sign, 8'hFF, 23'd0};
        if (scale < -126)
          return {value.sign, 31'd0};
        return {value.sign, 8'(scale + 127), value.significand[22:0]};
      end
    endcase
  endfunction

  // INT8 rank 2

  function automatic logic [31:0] integer_update(input logic [31:0] acc, input logic [15:0] x,
                                                 input logic [15:0] y, input bit set);
    int x0 = int'($signed(x[7:0]));
    int x1 = int'($signed(x[15:8]));
    int y0 = int'($signed(y[7:0]));
    int y1 = int'($signed(y[15:8]));
    logic [31:0] products = 32'(x0 * y0 + x1 * y1);
    return set ? products : acc + products;
  endfunction

  // One cell, one update

  function automatic logic [31:0] cell_update(input logic [31:0] acc, input logic [1:0] fmt,
                                              input logic [15:0] x, input logic [15:0] y,
                                              input bit set);
    number_t term;
    number_t start;

    case (fmt)
      FORMAT_BF16:
        term = multiply(decode_bf16(x), decode_bf16(y));
      FORMAT_E4M3:
        term = add(multiply(decode_e4m3(x[7:0]), decode_e4m3(y[7:0])),
                   multiply(decode_e4m3(x[15:8]), decode_e4m3(y[15:8])));
      FORMAT_E5M2:
        term = add(multiply(decode_e5m2(x[7:0]), decode_e5m2(y[7:0])),
                   multiply(decode_e5m2(x[15:8]), decode_e5m2(y[15:8])));
      FORMAT_INT8:
        return integer_update(acc, x, y, set);
    endcase

    start = set ? make_special(KIND_ZERO, 1'b1) : decode_fp32(acc);
    return encode_fp32(add(start, term));
  endfunction

  // Registers

  // ID carries the release's minor number in bits 7:4 and COLS in bits 3:0
  localparam logic [31:0] ID_BASE = 32'h4D580100;
  localparam int RELEASE_MINOR = 1;

  function automatic logic [31:0] identity(input int cols);
    return ID_BASE | 32'(RELEASE_MINOR << 4) | 32'(cols);
  endfunction

  // UPDATE (0) and SET (1) are counted at issue
  function automatic bit counted(input logic [2:0] cmd);
    return cmd == 3'd0 || cmd == 3'd1;
  endfunction

  // UPDATES over one clk cycle. A clear in the cycle of an issue leaves 1,
  // because the clear acts first.
  function automatic logic [31:0] updates_step(input logic [31:0] count, input bit clear, input bit issued);
    if (clear)
      return 32'(issued);
    return count + 32'(issued);
  endfunction

endpackage
