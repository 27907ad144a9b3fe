// Issue rules as each tile sees them, checked inside every tile of the unit
module survivor_tile_control (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] write_enable,
  input logic       multiply_update,
  input logic       multiply_read,
  input logic       multiply_set,
  input logic [1:0] multiply_format,
  input logic [1:0] multiply_accumulator,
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

endmodule

bind mxu_tile survivor_tile_control control_check (.*);
