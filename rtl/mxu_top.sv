// The oliveira-mxu unit. Operations pass from the link register through the
// operand queue to the issue logic, which reads their data from the queue
// macros and sends it over spine A and the four spine B copies to the eight
// tiles. Read slices come back on two return buses to the drain port. The
// register port, the TAP and the memory BIST sit beside this path, each on its
// own clock and reset.
module mxu_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        tck,
  input  logic        trst_n,
  // Operand link
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [2:0]  op_cmd,
  input  logic [1:0]  op_fmt,
  input  logic [1:0]  op_acc,
  input  logic [2:0]  op_sel,
  input  logic [127:0] op_row,
  input  logic [16*mxu_pkg::COLS-1:0] op_col,
  // Drain
  output logic        drain_valid,
  output logic        drain_beat,
  output logic [127:0] drain_data,
  // Register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // TAP
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  // Scan, tied off until stitching
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  localparam int COLUMN_BITS = 16 * mxu_pkg::COLS;

  logic                   main_early_rst_n;
  logic                   main_sampled_rst_n;
  logic                   main_rst_n;
  logic                   register_early_rst_n;
  logic                   register_rst_n;
  logic                   tap_rst_n;
  logic                   tck_rst_n;
  logic                   link_ready;
  logic                   link_valid;
  logic                   link_write;
  logic                   link_drop;
  logic [1:0]             link_command;
  logic [1:0]             link_format;
  logic [1:0]             link_accumulator;
  logic [2:0]             link_select;
  logic [127:0]           link_row;
  logic [COLUMN_BITS-1:0] link_column;
  logic [191:0]           queue_write_data;
  logic                   head_valid;
  logic [1:0]             head_command;
  logic [1:0]             head_format;
  logic [1:0]             head_accumulator;
  logic [2:0]             head_select;
  logic [6:0]             queue_count;
  logic [191:0]           queue_read_data;
  logic                   issue;
  logic                   issue_update_valid;
  logic                   issue_read_valid;
  logic                   issue_set;
  logic                   issue_read_column;
  logic [1:0]             issue_format;
  logic [1:0]             issue_accumulator;
  logic [2:0]             issue_select;
  logic                   pipeline_idle;
  logic                   unit_empty;
  logic                   spine_update_q;
  logic                   spine_read_q;
  logic                   spine_set_q;
  logic                   spine_read_column_q;
  logic [1:0]             spine_format_q;
  logic [1:0]             spine_accumulator_q;
  logic [2:0]             spine_select_q;
  logic [191:0]           spine_data_q;
  logic [3:0]             tile_update;
  logic [3:0]             tile_set;
  logic [1:0]             tile_format [4];
  logic [1:0]             tile_accumulator [4];
  logic [3:0]             tile_read_low;
  logic [3:0]             tile_read_high;
  logic [3:0]             tile_read_column;
  logic [1:0]             tile_column_select [4];
  logic [15:0]            tile_row_low [4];
  logic [15:0]            tile_row_high [4];
  logic [COLUMN_BITS-1:0] tile_column [4];
  logic [1023:0]          slices;
  logic                   drain_valid_q;
  logic                   register_ack_q;
  logic                   access;
  logic                   access_write;
  logic [5:0]             access_address;
  logic [31:0]            access_data;
  logic [31:0]            register_read_data;
  logic [31:0]            updates_read_data;
  logic                   bist_request;
  logic                   bist_acknowledge;
  logic                   bist_busy;
  logic                   bist_done;
  logic [2:0]             bist_fail;
  logic                   bist_select;
  logic                   bist_write_enable;
  logic                   bist_read_enable;
  logic [5:0]             bist_address;
  logic                   bist_data;

  // Reset synchronizers
  mxu_reset_sync u_reset_sync_main (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .early_reset_n(main_early_rst_n),
    .sampled_reset_n(main_sampled_rst_n),
    .late_reset_n(main_rst_n)
  );

  mxu_reset_sync u_reset_sync_register (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .scan_mode(scan_mode),
    .early_reset_n(register_early_rst_n),
    .sampled_reset_n(),
    .late_reset_n(register_rst_n)
  );

  // The TAP reset also aborts a BIST run in the clk domain.
  mxu_reset_sync u_reset_sync_tap (
    .clk(clk),
    .reset_n(trst_n),
    .scan_mode(scan_mode),
    .early_reset_n(),
    .sampled_reset_n(),
    .late_reset_n(tap_rst_n)
  );

  // The TAP's own reset asserts at once and releases on tck, as every other
  // reset does on its clock.
  mxu_reset_sync u_reset_sync_tck (
    .clk(tck),
    .reset_n(trst_n),
    .scan_mode(scan_mode),
    .early_reset_n(tck_rst_n),
    .sampled_reset_n(),
    .late_reset_n()
  );

  // Link input register
  // op_ready is the link's ready flag gated by the early reset. The link
  // discards what it took at an edge at which the port refused, one edge
  // later, by the sampled reset.
  mxu_link u_link (
    .clk(clk),
    .rst_n(main_rst_n),
    .sampled_rst_n(main_sampled_rst_n),
    .scan_en(scan_en),
    .op_valid(op_valid),
    .op_cmd(op_cmd),
    .op_fmt(op_fmt),
    .op_acc(op_acc),
    .op_sel(op_sel),
    .op_row(op_row),
    .op_col(op_col),
    .bist_busy(bist_busy),
    .queue_count(queue_count),
    .ready(link_ready),
    .valid(link_valid),
    .queue_write(link_write),
    .drop(link_drop),
    .command(link_command),
    .format(link_format),
    .accumulator(link_accumulator),
    .select(link_select),
    .row(link_row),
    .column(link_column)
  );

  assign op_ready = link_ready && main_early_rst_n;

  // Operand queue
  assign queue_write_data = {64'(link_column), link_row};

  mxu_queue u_queue (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .write(link_write),
    .write_command(link_command),
    .write_format(link_format),
    .write_accumulator(link_accumulator),
    .write_select(link_select),
    .write_data(queue_write_data),
    .pop(issue),
    .head_valid(head_valid),
    .head_command(head_command),
    .head_format(head_format),
    .head_accumulator(head_accumulator),
    .head_select(head_select),
    .count(queue_count),
    .read_data(queue_read_data),
    .bist_select(bist_select),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_data(bist_data)
  );

  // Issue
  mxu_issue u_issue (
    .clk(clk),
    .rst_n(main_rst_n),
    .head_valid(head_valid),
    .head_command(head_command),
    .head_format(head_format),
    .head_accumulator(head_accumulator),
    .head_select(head_select),
    .issue(issue),
    .update_valid(issue_update_valid),
    .read_valid(issue_read_valid),
    .set(issue_set),
    .read_column(issue_read_column),
    .format(issue_format),
    .accumulator(issue_accumulator),
    .select(issue_select),
    .pipeline_idle(pipeline_idle)
  );

  // Spine A
  always_ff @(posedge clk) begin
    if (!main_rst_n) begin
      spine_update_q <= 1'b0;
      spine_read_q <= 1'b0;
    end else begin
      spine_update_q <= issue_update_valid;
      spine_read_q <= issue_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    spine_set_q <= issue_set;
    spine_read_column_q <= issue_read_column;
    spine_format_q <= issue_format;
    spine_accumulator_q <= issue_accumulator;
    spine_select_q <= issue_select;
    spine_data_q <= queue_read_data;
  end

  // Spine B, one copy per tile row
  mxu_spine_copy #(
    .ROW(0)
  ) u_spine_copy_0 (
    .clk(clk),
    .rst_n(main_rst_n),
    .update_valid(spine_update_q),
    .read_valid(spine_read_q),
    .set(spine_set_q),
    .read_column(spine_read_column_q),
    .format(spine_format_q),
    .accumulator(spine_accumulator_q),
    .select(spine_select_q),
    .row_low(spine_data_q[15:0]),
    .row_high(spine_data_q[79:64]),
    .column(spine_data_q[128 +: 16*mxu_pkg::COLS]),
    .tile_update(tile_update[0]),
    .tile_set(tile_set[0]),
    .tile_format(tile_format[0]),
    .tile_accumulator(tile_accumulator[0]),
    .tile_read_low(tile_read_low[0]),
    .tile_read_high(tile_read_high[0]),
    .tile_read_column(tile_read_column[0]),
    .tile_column_select(tile_column_select[0]),
    .tile_row_low(tile_row_low[0]),
    .tile_row_high(tile_row_high[0]),
    .tile_column(tile_column[0])
  );

  mxu_spine_copy #(
    .ROW(1)
  ) u_spine_copy_1 (
    .clk(clk),
    .rst_n(main_rst_n),
    .update_valid(spine_update_q),
    .read_valid(spine_read_q),
    .set(spine_set_q),
    .read_column(spine_read_column_q),
    .format(spine_format_q),
    .accumulator(spine_accumulator_q),
    .select(spine_select_q),
    .row_low(spine_data_q[31:16]),
    .row_high(spine_data_q[95:80]),
    .column(spine_data_q[128 +: 16*mxu_pkg::COLS]),
    .tile_update(tile_update[1]),
    .tile_set(tile_set[1]),
    .tile_format(tile_format[1]),
    .tile_accumulator(tile_accumulator[1]),
    .tile_read_low(tile_read_low[1]),
    .tile_read_high(tile_read_high[1]),
    .tile_read_column(tile_read_column[1]),
    .tile_column_select(tile_column_select[1]),
    .tile_row_low(tile_row_low[1]),
    .tile_row_high(tile_row_high[1]),
    .tile_column(tile_column[1])
  );

  mxu_spine_copy #(
    .ROW(2)
  ) u_spine_copy_2 (
    .clk(clk),
    .rst_n(main_rst_n),
    .update_valid(spine_update_q),
    .read_valid(spine_read_q),
    .set(spine_set_q),
    .read_column(spine_read_column_q),
    .format(spine_format_q),
    .accumulator(spine_accumulator_q),
    .select(spine_select_q),
    .row_low(spine_data_q[47:32]),
    .row_high(spine_data_q[111:96]),
    .column(spine_data_q[128 +: 16*mxu_pkg::COLS]),
    .tile_update(tile_update[2]),
    .tile_set(tile_set[2]),
    .tile_format(tile_format[2]),
    .tile_accumulator(tile_accumulator[2]),
    .tile_read_low(tile_read_low[2]),
    .tile_read_high(tile_read_high[2]),
    .tile_read_column(tile_read_column[2]),
    .tile_column_select(tile_column_select[2]),
    .tile_row_low(tile_row_low[2]),
    .tile_row_high(tile_row_high[2]),
    .tile_column(tile_column[2])
  );

  mxu_spine_copy #(
    .ROW(3)
  ) u_spine_copy_3 (
    .clk(clk),
    .rst_n(main_rst_n),
    .update_valid(spine_update_q),
    .read_valid(spine_read_q),
    .set(spine_set_q),
    .read_column(spine_read_column_q),
    .format(spine_format_q),
    .accumulator(spine_accumulator_q),
    .select(spine_select_q),
    .row_low(spine_data_q[63:48]),
    .row_high(spine_data_q[127:112]),
    .column(spine_data_q[128 +: 16*mxu_pkg::COLS]),
    .tile_update(tile_update[3]),
    .tile_set(tile_set[3]),
    .tile_format(tile_format[3]),
    .tile_accumulator(tile_accumulator[3]),
    .tile_read_low(tile_read_low[3]),
    .tile_read_high(tile_read_high[3]),
    .tile_read_column(tile_read_column[3]),
    .tile_column_select(tile_column_select[3]),
    .tile_row_low(tile_row_low[3]),
    .tile_row_high(tile_row_high[3]),
    .tile_column(tile_column[3])
  );

  // Tiles, rows 0 to 3 on the left and 4 to 7 on the right
  mxu_tile u_tile_0 (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_in(5'd0),
    .scan_out(),
    .in_valid(tile_update[0]),
    .in_set(tile_set[0]),
    .in_fmt(tile_format[0]),
    .in_acc(tile_accumulator[0]),
    .in_read(tile_read_low[0]),
    .in_read_col(tile_read_column[0]),
    .in_col_sel(tile_column_select[0]),
    .in_lane(2'd0),
    .in_row(tile_row_low[0]),
    .in_col(tile_column[0]),
    .out_slice(slices[127:0])
  );

  mxu_tile u_tile_1 (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_in(5'd0),
    .scan_out(),
    .in_valid(tile_update[1]),
    .in_set(tile_set[1]),
    .in_fmt(tile_format[1]),
    .in_acc(tile_accumulator[1]),
    .in_read(tile_read_low[1]),
    .in_read_col(tile_read_column[1]),
    .in_col_sel(tile_column_select[1]),
    .in_lane(2'd1),
    .in_row(tile_row_low[1]),
    .in_col(tile_column[1]),
    .out_slice(slices[255:128])
  );

  mxu_tile u_tile_2 (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_in(5'd0),
    .scan_out(),
    .in_valid(tile_update[2]),
    .in_set(tile_set[2]),
    .in_fmt(tile_format[2]),
    .in_acc(tile_accumulator[2]),
    .in_read(tile_read_low[2]),
    .in_read_col(tile_read_column[2]),
    .in_col_sel(tile_column_select[2]),
    .in_lane(2'd2),
    .in_row(tile_row_low[2]),
    .in_col(tile_column[2]),
    .out_slice(slices[383:256])
  );

  mxu_tile u_tile_3 (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_in(5'd0),
    .scan_out(),
    .in_valid(tile_update[3]),
    .in_set(tile_set[3]),
    .in_fmt(tile_format[3]),
    .in_acc(tile_accumulator[3]),
    .in_read(tile_read_low[3]),
    .in_read_col(tile_read_column[3]),
    .in_col_sel(tile_column_select[3]),
    .in_lane(2'd3),
    .in_row(tile_row_low[3]),
    .in_col(tile_column[3]),
    .out_slice(slices[511:384])
  );

  mxu_tile u_tile_4 (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_in(5'd0),
    .scan_out(),
    .in_valid(tile_update[0]),
    .in_set(tile_set[0]),
    .in_fmt(tile_format[0]),
    .in_acc(tile_accumulator[0]),
    .in_read(tile_read_high[0]),
    .in_read_col(tile_read_column[0]),
    .in_col_sel(tile_column_select[0]),
    .in_lane(2'd0),
    .in_row(tile_row_high[0]),
    .in_col(tile_column[0]),
    .out_slice(slices[639:512])
  );

  mxu_tile u_tile_5 (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_in(5'd0),
    .scan_out(),
    .in_valid(tile_update[1]),
    .in_set(tile_set[1]),
    .in_fmt(tile_format[1]),
    .in_acc(tile_accumulator[1]),
    .in_read(tile_read_high[1]),
    .in_read_col(tile_read_column[1]),
    .in_col_sel(tile_column_select[1]),
    .in_lane(2'd1),
    .in_row(tile_row_high[1]),
    .in_col(tile_column[1]),
    .out_slice(slices[767:640])
  );

  mxu_tile u_tile_6 (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_in(5'd0),
    .scan_out(),
    .in_valid(tile_update[2]),
    .in_set(tile_set[2]),
    .in_fmt(tile_format[2]),
    .in_acc(tile_accumulator[2]),
    .in_read(tile_read_high[2]),
    .in_read_col(tile_read_column[2]),
    .in_col_sel(tile_column_select[2]),
    .in_lane(2'd2),
    .in_row(tile_row_high[2]),
    .in_col(tile_column[2]),
    .out_slice(slices[895:768])
  );

  mxu_tile u_tile_7 (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .scan_in(5'd0),
    .scan_out(),
    .in_valid(tile_update[3]),
    .in_set(tile_set[3]),
    .in_fmt(tile_format[3]),
    .in_acc(tile_accumulator[3]),
    .in_read(tile_read_high[3]),
    .in_read_col(tile_read_column[3]),
    .in_col_sel(tile_column_select[3]),
    .in_lane(2'd3),
    .in_row(tile_row_high[3]),
    .in_col(tile_column[3]),
    .out_slice(slices[1023:896])
  );

  // Return buses and drain output
  mxu_drain u_drain (
    .clk(clk),
    .rst_n(main_rst_n),
    .early_rst_n(main_early_rst_n),
    .read_valid(spine_read_q),
    .read_column(spine_read_column_q),
    .read_high(spine_select_q[2]),
    .slices(slices),
    .drain_valid(drain_valid_q),
    .drain_beat(drain_beat),
    .drain_data(drain_data)
  );

  assign drain_valid = drain_valid_q && main_early_rst_n;

  // Register port and registers
  mxu_register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst_n(register_rst_n),
    .reg_early_rst_n(register_early_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(register_ack_q),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(main_rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(updates_read_data)
  );

  assign reg_ack = register_ack_q && register_early_rst_n;

  assign unit_empty = !link_valid && queue_count == 7'd0 && pipeline_idle;

  mxu_registers u_registers (
    .clk(clk),
    .rst_n(main_rst_n),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(register_read_data),
    .drop(link_drop),
    .idle(unit_empty),
    .macros_held(bist_select),
    .occupancy(queue_count)
  );

  mxu_updates u_updates (
    .clk(clk),
    .rst_n(main_rst_n),
    .update_valid(issue_update_valid),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .read_in(register_read_data),
    .read_out(updates_read_data)
  );

  // TAP and memory BIST
  mxu_tap u_tap (
    .tck(tck),
    .trst_n(tck_rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_request(bist_request),
    .bist_acknowledge(bist_acknowledge),
    .bist_done(bist_done),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail)
  );

  // The BIST takes the macros only after op_ready has fallen and the unit is empty.
  mxu_bist u_bist (
    .clk(clk),
    .rst_n(main_rst_n),
    .tap_rst_n(tap_rst_n),
    .request(bist_request),
    .acknowledge(bist_acknowledge),
    .unit_idle(unit_empty && !link_ready),
    .read_data(queue_read_data),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .select(bist_select),
    .write_enable(bist_write_enable),
    .read_enable(bist_read_enable),
    .address(bist_address),
    .data(bist_data)
  );

  assign scan_out = 40'd0;

  // Issue to tile input in exactly three edges. The late reset is unknown for
  // two cycles after power-up, so the checks start once it is released.
  issue_to_tile_update : assert property (@(posedge clk) disable iff (main_rst_n !== 1'b1)
    $past(main_rst_n, 1) && $past(main_rst_n, 2) && $past(main_rst_n, 3)
    |-> tile_update == {4{$past(issue && !head_command[1], 3)}});

  issue_to_tile_read : assert property (@(posedge clk) disable iff (main_rst_n !== 1'b1)
    $past(main_rst_n, 1) && $past(main_rst_n, 2) && $past(main_rst_n, 3)
    |-> (tile_read_low != 4'd0 || tile_read_high != 4'd0) == $past(issue && head_command[1], 3));

endmodule
