// The TAP reset's synchronizer into clk and the BIST controller that it
// aborts, as written and with the mutated synchronizer. The TAP holds its
// request low while trst_n is low, and the check assumes that it stays low
// for the first QUIET rising edges of clk after trst_n rises.
module survivor_tap_abort #(
  parameter int QUIET = 2
) (
  input  logic         clk,
  input  logic         trst_n,
  input  logic         rst_n,
  input  logic         request,
  input  logic         unit_idle,
  input  logic [191:0] read_data
);

  // Edges of clk since trst_n rose
  logic [3:0] edges;

  always_ff @(posedge clk or negedge trst_n) begin
    if (!trst_n)
      edges <= '0;
    else if (edges != 4'hF)
      edges <= edges + 4'd1;
  end

  always_comb begin
    if (!trst_n || 32'(edges) < QUIET)
      assume (!request);
  end

  logic       tap_rst_n [2];
  logic       acknowledge [2];
  logic       busy [2];
  logic       done [2];
  logic [2:0] fail [2];
  logic       select [2];
  logic       write_enable [2];
  logic       read_enable [2];
  logic [5:0] address [2];
  logic       data [2];

  mxu_reset_sync plain_sync (
    .clk, .reset_n(trst_n), .scan_mode(1'b0), .early_reset_n(), .late_reset_n(tap_rst_n[0])
  );

  mxu_reset_sync_mutant mutated_sync (
    .clk, .reset_n(trst_n), .scan_mode(1'b0), .early_reset_n(), .late_reset_n(tap_rst_n[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : controller
    mxu_bist bist (
      .clk, .rst_n, .tap_rst_n(tap_rst_n[copy]), .request, .acknowledge(acknowledge[copy]), .unit_idle,
      .read_data, .busy(busy[copy]), .done(done[copy]), .fail(fail[copy]), .select(select[copy]),
      .write_enable(write_enable[copy]), .read_enable(read_enable[copy]), .address(address[copy]),
      .data(data[copy])
    );
  end

  always_comb begin
    same_outputs: assert (acknowledge[0] == acknowledge[1] && busy[0] == busy[1] && done[0] == done[1]
                          && fail[0] == fail[1] && select[0] == select[1] && write_enable[0] == write_enable[1]
                          && read_enable[0] == read_enable[1] && address[0] == address[1] && data[0] == data[1]);
  end

endmodule
