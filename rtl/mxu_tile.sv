// One grid row: input register, COLS cells, read-out and slice register
//
// An update registered at edge T is multiplied at T+1 (M1), forms its term and
// reads its accumulator at T+2 (M2), aligns at T+3 (A1) and writes at T+4 (A2).
// A read samples the accumulators in the M2 cycle and loads the slice register
// at T+2, which holds zero in every cycle without a read. An update issued
// exactly two cycles after one of the same accumulator takes A2's forwarded
// result in place of the accumulator it read. The M1, M2 and A1 registers are
// clocked only for updates of their class, and the slice register only to
// load and clear.
module mxu_tile (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [4:0]                  scan_in,
  output logic [4:0]                  scan_out,
  input  logic                        in_valid,
  input  logic                        in_set,
  input  logic [1:0]                  in_fmt,
  input  logic [1:0]                  in_acc,
  input  logic                        in_read,
  input  logic                        in_read_col,
  input  logic [1:0]                  in_col_sel,
  input  logic [1:0]                  in_lane,
  input  logic [15:0]                 in_row,
  input  logic [16*mxu_pkg::COLS-1:0] in_col,
  output logic [127:0]                out_slice
);

  import mxu_pkg::*;

  assign scan_out = '0;

  // Input register
  logic                  input_update;
  logic                  input_integer_update;
  logic                  input_float_update;
  logic                  input_read;
  logic                  input_set;
  logic [1:0]            input_format;
  logic [1:0]            input_accumulator;
  logic                  input_read_column;
  logic [1:0]            input_column_select;
  logic [1:0]            input_lane;
  logic [15:0]           input_row;
  logic [16*COLS-1:0]    input_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_update <= 1'b0;
      input_integer_update <= 1'b0;
      input_float_update <= 1'b0;
      input_read <= 1'b0;
    end else begin
      input_update <= in_valid;
      input_integer_update <= in_valid && in_fmt == FMT_INT8;
      input_float_update <= in_valid && in_fmt != FMT_INT8;
      input_read <= in_read;
    end
  end

  always_ff @(posedge clk) begin
    input_set <= in_set;
    input_format <= in_fmt;
    input_accumulator <= in_acc;
    input_read_column <= in_read_col;
    input_column_select <= in_col_sel;
    input_lane <= in_lane;
    input_row <= in_row;
    input_column <= in_col;
  end

  // M1 control
  logic       multiply_update;
  logic       multiply_integer_update;
  logic       multiply_float_update;
  logic       multiply_read;
  logic       multiply_set;
  logic [1:0] multiply_format;
  logic [1:0] multiply_accumulator;
  logic       multiply_read_column;
  logic [1:0] multiply_column_select;
  logic [1:0] multiply_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_update <= 1'b0;
      multiply_integer_update <= 1'b0;
      multiply_float_update <= 1'b0;
      multiply_read <= 1'b0;
    end else begin
      multiply_update <= input_update;
      multiply_integer_update <= input_integer_update;
      multiply_float_update <= input_float_update;
      multiply_read <= input_read;
    end
  end

  always_ff @(posedge clk) begin
    multiply_set <= input_set;
    multiply_format <= input_format;
    multiply_accumulator <= input_accumulator;
    multiply_read_column <= input_read_column;
    multiply_column_select <= input_column_select;
    multiply_lane <= input_lane;
  end

  // M2 control
  logic       pair_update;
  logic       pair_integer_update;
  logic       pair_float_update;
  logic       pair_forward;
  logic [1:0] pair_accumulator;
  logic       pair_integer;
  logic       align_update;
  logic [1:0] align_accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_update <= 1'b0;
      pair_integer_update <= 1'b0;
      pair_float_update <= 1'b0;
    end else begin
      pair_update <= multiply_update;
      pair_integer_update <= multiply_integer_update;
      pair_float_update <= multiply_float_update;
    end
  end

  always_ff @(posedge clk) begin
    pair_forward <= multiply_update && !multiply_set && align_update && multiply_accumulator == align_accumulator;
    pair_accumulator <= multiply_accumulator;
    pair_integer <= multiply_format == FMT_INT8;
  end

  // A1 control
  logic align_integer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_update <= 1'b0;
    end else begin
      align_update <= pair_update;
    end
  end

  always_ff @(posedge clk) begin
    align_accumulator <= pair_accumulator;
    align_integer <= pair_integer;
  end

  // Accumulator write clocks
  logic [3:0] write_enable;
  logic [3:0] accumulator_clock;

  for (genvar k = 0; k < 4; k++) begin : write_gate
    assign write_enable[k] = align_update && align_accumulator == k;

    mxu_clock_gate gate (
      .clk(clk),
      .enable(write_enable[k]),
      .test_enable(scan_en),
      .gated_clk(accumulator_clock[k])
    );
  end

  // Cells
  logic [31:0] read_value [COLS];

  for (genvar j = 0; j < COLS; j++) begin : column
    mxu_cell grid_cell (
      .clk(clk),
      .scan_en(scan_en),
      .multiply_integer_enable(input_integer_update),
      .multiply_float_enable(input_float_update),
      .pair_integer_enable(multiply_integer_update),
      .pair_float_enable(multiply_float_update),
      .align_integer_enable(pair_integer_update),
      .align_float_enable(pair_float_update),
      .accumulator_clock(accumulator_clock),
      .format(input_format),
      .row_element(input_row),
      .column_element(input_column[16*j +: 16]),
      .pair_format(multiply_format),
      .read_index(multiply_accumulator),
      .pair_set(multiply_set),
      .forward_select(pair_forward),
      .result_integer(align_integer),
      .read_value(read_value[j])
    );
  end

  // Read-out
  logic [127:0] row_slice;
  logic [31:0]  column_value;
  logic [127:0] column_slice;

  always_comb begin
    row_slice = '0;
    column_value = '0;
    for (int j = 0; j < COLS; j++) begin
      row_slice[32*j +: 32] = read_value[j];
      if (32'(multiply_column_select) == j) begin
        column_value = read_value[j];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (32'(multiply_lane) == lane) begin
        column_slice[32*lane +: 32] = column_value;
      end else begin
        column_slice[32*lane +: 32] = '0;
      end
    end
  end

  // Slice register
  // The gate opens for a read and for the clear after it, and also during
  // reset, so that the slice is zero after reset from any start state and a
  // read cut short by the reset cannot leave it loaded.
  logic slice_enable;
  logic slice_clock;

  always_ff @(posedge clk) begin
    slice_enable <= !rst_n || input_read || multiply_read;
  end

  mxu_clock_gate slice_gate (
    .clk(clk),
    .enable(slice_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clock)
  );

  always_ff @(posedge slice_clock) begin
    if (multiply_read) begin
      out_slice <= multiply_read_column ? column_slice : row_slice;
    end else begin
      out_slice <= '0;
    end
  end

  // Latency checks
  // From a random start, the top's reset synchronizer can show the tile a
  // reset of up to four edges while the rest of the unit is still random. The
  // checks look four edges back, and they start only after a reset held for
  // eight edges, which only the reset port can give. Counter and flag start
  // from their initial values, which the random start does not change, and
  // have no other load.
  localparam int RESET_EDGES = 8;

  logic [3:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= '0;
    end else if (reset_edges < 4'(RESET_EDGES)) begin
      reset_edges <= reset_edges + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : latency
    update_written: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      write_enable[k] == ($past(rst_n && in_valid && in_acc == k, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)));
  end

  read_loaded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    multiply_read == ($past(rst_n && in_read, 2) && $past(rst_n, 1)));

  slice_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    out_slice != '0 |-> $past(rst_n && in_read, 3) && $past(rst_n, 2) && $past(rst_n, 1));

endmodule
