// One accumulator write gate of a tile and one bit of its accumulator word,
// as written and with the clock inverted at the gate's CLK pin. Enable and
// data come from rising-edge flops, as write_enable and result do in the tile.
module survivor_write_gate (
  input  logic clk,
  input  logic enable_next,
  input  logic data_next,
  input  logic scan_en
);

  logic enable = 1'b0;
  logic data = 1'b0;

  always_ff @(posedge clk) begin
    enable <= enable_next;
    data <= data_next;
  end

  // scan_en is held at 0 outside scan shift
  always_comb assume (!scan_en);

  logic gated_clk [2];
  logic word [2];

  mxu_clock_gate plain_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk[0])
  );

  mxu_clock_gate mutated_gate (
    .clk(!clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk[1])
  );

  for (genvar copy = 0; copy < 2; copy++) begin : bank
    initial word[copy] = 1'b0;

    always_ff @(posedge gated_clk[copy]) begin
      word[copy] <= data;
    end
  end

  // While clk is low the mutated word already holds the value that the rising
  // edge writes, and while it is high both words agree.
  always_comb begin
    if (!clk)
      low_phase: assert (word[1] == (enable ? data : word[0]));
    else
      high_phase: assert (word[1] == word[0]);
  end

endmodule
