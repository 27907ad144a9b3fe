// Issue rules as each tile sees them, checked inside every tile of the unit
module survivor_tile_control (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] write_enable,
  input logic       input_update,
  input logic       input_integer_update,
  input logic       input_float_update,
  input logic [1:0] input_format,
  input logic       multiply_update,
  input logic       multiply_integer_update,
  input logic       multiply_float_update,
  input logic       multiply_read,
  input logic       multiply_set,
  input logic [1:0] multiply_format,
  input logic [1:0] multiply_accumulator,
  input logic       pair_update,
  input logic       pair_integer_update,
  input logic       pair_float_update,
  input logic       pair_integer,
  input logic       align_update,
  input logic [1:0] align_accumulator,
  input logic       align_integer
);

  // The unit starts from a main reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // A read never samples an accumulator at the edge that writes it
  logic written;

  assign written = write_enable[multiply_accumulator];

  always_comb begin
    if (started && written)
      read_after_write: assert (!multiply_read);
  end

  // An update that takes A2's forwarded result is of the same kind, INT8 or float
  always_comb begin
    if (started && multiply_update && !multiply_set && align_update && multiply_accumulator == align_accumulator)
      forward_kind: assert ((multiply_format == mxu_pkg::FMT_INT8) == align_integer);
  end

  // The class flops that open the M1, M2 and A1 clock gates follow the update
  // and its kind through the stages, so each half loads exactly for the
  // updates of its class and A2 reads the half that the update loaded
  always_comb begin
    if (started) begin
      input_class: assert (input_integer_update == (input_update && input_format == mxu_pkg::FMT_INT8)
                           && input_float_update == (input_update && input_format != mxu_pkg::FMT_INT8));
      multiply_class: assert (multiply_integer_update == (multiply_update && multiply_format == mxu_pkg::FMT_INT8)
                              && multiply_float_update == (multiply_update && multiply_format != mxu_pkg::FMT_INT8));
      pair_class: assert (pair_integer_update == (pair_update && pair_integer)
                          && pair_float_update == (pair_update && !pair_integer));
    end
  end

endmodule

bind mxu_tile survivor_tile_control control_check (.*);
