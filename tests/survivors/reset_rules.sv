// The main reset synchronizer and one spine B copy, as they drive a tile: a
// reset that reaches the tile lasts two edges at least, and the tile sees no
// update and no read at the edge after a reset edge
module survivor_reset_rules (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_mode,
  input  logic                        update_valid,
  input  logic                        read_valid,
  input  logic                        set,
  input  logic                        read_column,
  input  logic [1:0]                  format,
  input  logic [1:0]                  accumulator,
  input  logic [2:0]                  select,
  input  logic [15:0]                 row,
  input  logic [16*mxu_pkg::COLS-1:0] column
);

  // Functional mode
  always_comb assume (!scan_mode);

  logic tile_rst_n;

  mxu_reset_sync sync (
    .clk(clk),
    .reset_n(reset_n),
    .scan_mode(scan_mode),
    .early_reset_n(),
    .late_reset_n(tile_rst_n)
  );

  logic tile_update;
  logic tile_read;

  mxu_spine_copy #(
    .ROW(0)
  ) spine (
    .clk(clk),
    .rst_n(tile_rst_n),
    .update_valid(update_valid),
    .read_valid(read_valid),
    .set(set),
    .read_column(read_column),
    .format(format),
    .accumulator(accumulator),
    .select(select),
    .row_low(row),
    .row_high(row),
    .column(column),
    .tile_update(tile_update),
    .tile_set(),
    .tile_format(),
    .tile_accumulator(),
    .tile_read_low(tile_read),
    .tile_read_high(),
    .tile_read_column(),
    .tile_column_select(),
    .tile_row_low(),
    .tile_row_high(),
    .tile_column()
  );

  // The reset level that the tile took at its last two edges. The
  // synchronizer's flops power up unknown, and its late flops carry no reset,
  // so the tile's reset is a function of reset_n only from the fifth edge on.
  logic       reset_last;
  logic       reset_before;
  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk) begin
    reset_last <= !tile_rst_n;
    reset_before <= reset_last;
    if (edges != 3'd6)
      edges <= edges + 3'd1;
  end

  always_comb begin
    if (edges == 3'd6) begin
      if (reset_last && !reset_before)
        two_edges: assert (!tile_rst_n);
      if (reset_last)
        quiet_after_reset: assert (!tile_update && !tile_read);
    end
  end

endmodule
