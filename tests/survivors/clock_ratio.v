// A rising edge of clk falls strictly between any two rising edges of tck
module survivor_clock_ratio (
  input clk,
  input tck,
  output reg clk_seen,
  output tck_rise
);

  reg last_clk;
  reg last_tck;

  assign tck_rise = tck && !last_tck;

  always @($global_clock) begin
    last_clk <= clk;
    last_tck <= tck;
    if (tck_rise)
      clk_seen <= 1'b0;
    else if (clk && !last_clk)
      clk_seen <= 1'b1;
  end

  always @*
    if (tck_rise)
      assume (clk_seen);

endmodule
