// Link input register
module mxu_link (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sampled_rst_n,
  input  logic                        scan_en,
  input  logic                        op_valid,
  input  logic [2:0]                  op_cmd,
  input  logic [1:0]                  op_fmt,
  input  logic [1:0]                  op_acc,
  input  logic [2:0]                  op_sel,
  input  logic [127:0]                op_row,
  input  logic [16*mxu_pkg::COLS-1:0] op_col,
  input  logic                        bist_busy,
  input  logic [6:0]                  queue_count,
  output logic                        ready,
  output logic                        valid,
  output logic                        queue_write,
  output logic                        drop,
  output logic [1:0]                  command,
  output logic [1:0]                  format,
  output logic [1:0]                  accumulator,
  output logic [2:0]                  select,
  output logic [127:0]                row,
  output logic [16*mxu_pkg::COLS-1:0] column
);

  logic                        accept;
  logic                        gated_clk;
  logic                        ready_q;
  logic                        write_q;
  logic                        drop_q;
  logic [1:0]                  command_q;
  logic [1:0]                  format_q;
  logic [1:0]                  accumulator_q;
  logic [2:0]                  select_q;
  logic [127:0]                row_q;
  logic [16*mxu_pkg::COLS-1:0] column_q;
  logic                        reserved;
  logic [7:0]                  count_after_write;
  logic                        room_for_one;
  logic                        room_for_two;

  assign accept = op_valid && ready_q;

  // Operation fields
  mxu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    command_q <= op_cmd[1:0];
    format_q <= op_fmt;
    accumulator_q <= op_acc;
    select_q <= op_sel;
    row_q <= op_row;
    column_q <= op_col;
  end

  // The count of queued entries lags the link register by one edge, so the
  // ready flag keeps room for the operation held here and for the one that
  // may be accepted at the next edge.
  assign count_after_write = {1'b0, queue_count} + {7'd0, write_q};
  assign room_for_one = count_after_write <= 8'd63;
  assign room_for_two = count_after_write <= 8'd62;

  // Reserved operations are decoded at the port and dropped here.
  assign reserved = op_cmd[2] || (op_cmd[1:0] == mxu_pkg::CMD_READ_COL[1:0] && int'(op_sel[1:0]) >= mxu_pkg::COLS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      drop_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      write_q <= accept && !reserved;
      drop_q <= accept && reserved;
      ready_q <= !bist_busy && (accept ? room_for_two : room_for_one);
    end
  end

  // The port shows ready_q gated by the early reset. An operation taken at an
  // edge at which that reset was already asserted is discarded here at the
  // next edge, by the reset as the synchronizer's first plain flop sampled it
  // at the same edge, so no operation passes on that the port refused.
  assign ready = ready_q;
  assign valid = (write_q || drop_q) && sampled_rst_n;
  assign queue_write = write_q && sampled_rst_n;
  assign drop = drop_q && sampled_rst_n;
  assign command = command_q;
  assign format = format_q;
  assign accumulator = accumulator_q;
  assign select = select_q;
  assign row = row_q;
  assign column = column_q;

endmodule
