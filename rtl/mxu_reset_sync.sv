// Reset synchronizer with an early and a late output
module mxu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic early_reset_n,
  output logic sampled_reset_n,
  output logic late_reset_n
);

  logic early_first_q;
  logic early_second_q;
  logic late_first_q;
  logic late_second_q;
  logic late_gate_q;
  logic early_synchronized_n;
  logic scan_mode_n;

  // Asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      early_first_q <= 1'b0;
      early_second_q <= 1'b0;
    end else begin
      early_first_q <= 1'b1;
      early_second_q <= early_first_q;
    end
  end

  // The late copy is taken two edges after the early one, so that a synchronous
  // reset never sees an assertion that fell in the middle of its cycle.
  always_ff @(posedge clk) begin
    late_first_q <= early_second_q;
    late_second_q <= late_first_q;
    late_gate_q <= late_first_q;
  end

  // The first plain flop samples the early reset at each edge. Its output has
  // a whole cycle to settle before any other register takes it.
  assign sampled_reset_n = late_first_q;

  // A pulse shorter than a clock period releases the early flops before the
  // late reset has acted, so the early output also waits for the late one.
  // The late reset has its own flop here, away from its large fan-out.
  assign early_synchronized_n = early_second_q && late_gate_q;

  // Bypass under scan_mode
  // The kit has no 2:1 multiplexer, so each output is an AO22 with scan_mode
  // and its complement on the two terms, and the cells are kept through
  // synthesis and layout. Left to itself, synthesis merged the bypass into one
  // gate with a third term that ORed the reset port into the late reset, so
  // the port reached D pins with scan_mode held at 0. Without that term a
  // change of scan_mode can pulse the outputs, but scan_mode is held in every
  // mode.
  INVx1_ASAP7_75t_L bypass_invert (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x2_ASAP7_75t_L bypass_early (
    .A1(scan_mode),
    .A2(reset_n),
    .B1(scan_mode_n),
    .B2(early_synchronized_n),
    .Y(early_reset_n)
  );

  AO22x2_ASAP7_75t_L bypass_late (
    .A1(scan_mode),
    .A2(reset_n),
    .B1(scan_mode_n),
    .B2(late_second_q),
    .Y(late_reset_n)
  );

endmodule
