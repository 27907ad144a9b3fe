// One flop behind a clock gate of the tile, beside the same flop on clk with
// the gate's enable as a clock enable. Enable and data come from rising-edge
// flops. The enable is an AND of two flops, as write_enable is, and a single
// flop, as a class flop or slice_enable, when select stays high.
module survivor_gate_enable (
  input  logic clk,
  input  logic valid_next,
  input  logic select_next,
  input  logic data_next,
  input  logic scan_en
);

  logic valid = 1'b0;
  logic select = 1'b0;
  logic data = 1'b0;
  logic enable;

  always_ff @(posedge clk) begin
    valid <= valid_next;
    select <= select_next;
    data <= data_next;
  end

  assign enable = valid && select;

  // scan_en is held at 0 outside scan shift
  always_comb assume (!scan_en);

  logic gated_clk;
  logic gated_word = 1'b0;
  logic enabled_word = 1'b0;

  mxu_clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gated_word <= data;
  end

  always_ff @(posedge clk) begin
    if (enable)
      enabled_word <= data;
  end

  always_comb begin
    same_word: assert (gated_word == enabled_word);
  end

endmodule
