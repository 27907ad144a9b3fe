// clk changes at every solver step of a multiclock check, so that the steps
// of an induction cannot all fall between two edges
module survivor_clock_steps (
  input clk
);

  reg last_clk;

  always @($global_clock)
    last_clk <= clk;

  always @*
    assume (clk != last_clk);

endmodule
