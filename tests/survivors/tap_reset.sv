// The TAP with its reset synchronizer on tck, and the TAP reset's synchronizer
// into clk as written and as mutated, each driving its own BIST controller.
// trst_n is asynchronous, and it is low at power-up, where the two sides start
// alike. The mutated synchronizer releases the BIST one clk edge early, and the
// controllers must still agree at every output.
module survivor_tap_reset (
  input  logic         clk,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         rst_n,
  input  logic         tms,
  input  logic         tdi,
  input  logic         unit_idle,
  input  logic [191:0] read_data
);

  // Functional mode, a TAP reset at power-up
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!trst_n);

  // TAP
  logic       tck_rst_n;
  logic       request;
  logic       acknowledge [2];
  logic       busy [2];
  logic       done [2];
  logic [2:0] fail [2];

  mxu_reset_sync tck_sync (
    .clk(tck), .reset_n(trst_n), .scan_mode(1'b0), .early_reset_n(tck_rst_n), .late_reset_n()
  );

  mxu_tap tap (
    .tck, .trst_n(tck_rst_n), .tms, .tdi, .tdo(), .bist_request(request), .bist_acknowledge(acknowledge[0]),
    .bist_done(done[0]), .bist_busy(busy[0]), .bist_fail(fail[0])
  );

  // TAP reset into clk, and the BIST behind it
  logic       tap_rst_n [2];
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

  logic clk_seen;
  logic tck_rise;

  survivor_clock_ratio ratio (
    .clk, .tck, .clk_seen, .tck_rise
  );

  // Rising edges of each clock since trst_n rose
  logic [2:0] clk_edges;
  logic [2:0] tck_edges;

  always_ff @(posedge clk or negedge trst_n) begin
    if (!trst_n)
      clk_edges <= '0;
    else if (clk_edges != 3'd7)
      clk_edges <= clk_edges + 3'd1;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tck_edges <= '0;
    else if (tck_edges != 3'd7)
      tck_edges <= tck_edges + 3'd1;
  end

  // Both sides start alike
  `define PLAIN controller[0].bist
  `define MUTATED controller[1].bist

  logic same_controllers;

  assign same_controllers = `PLAIN.state_q == `MUTATED.state_q && `PLAIN.busy_q == `MUTATED.busy_q
                            && `PLAIN.done_q == `MUTATED.done_q && `PLAIN.select_q == `MUTATED.select_q
                            && `PLAIN.element_q == `MUTATED.element_q && `PLAIN.address_q == `MUTATED.address_q
                            && `PLAIN.phase_q == `MUTATED.phase_q && `PLAIN.write_enable_q == `MUTATED.write_enable_q
                            && `PLAIN.read_enable_q == `MUTATED.read_enable_q && `PLAIN.address_out_q == `MUTATED.address_out_q
                            && `PLAIN.data_q == `MUTATED.data_q && `PLAIN.expect_q == `MUTATED.expect_q
                            && `PLAIN.compare_q == `MUTATED.compare_q && `PLAIN.compare_expect_q == `MUTATED.compare_expect_q
                            && `PLAIN.fail_q == `MUTATED.fail_q && `PLAIN.request_seen_q == `MUTATED.request_seen_q
                            && `PLAIN.acknowledge_q == `MUTATED.acknowledge_q
                            && `PLAIN.u_sync_request.first_q == `MUTATED.u_sync_request.first_q
                            && `PLAIN.u_sync_request.second_q == `MUTATED.u_sync_request.second_q;

  always_comb begin
    if (!started) begin
      assume (plain_sync.late_first_q == mutated_sync.late_first_q);
      assume (plain_sync.late_second_q == mutated_sync.late_second_q);
      assume (plain_sync.late_gate_q == mutated_sync.late_gate_q);
      assume (same_controllers);
    end
  end

  // Both controllers agree at every output
  always_comb begin
    same_outputs: assert (acknowledge[0] == acknowledge[1] && busy[0] == busy[1] && done[0] == done[1]
                          && fail[0] == fail[1] && select[0] == select[1] && write_enable[0] == write_enable[1]
                          && read_enable[0] == read_enable[1] && address[0] == address[1] && data[0] == data[1]);
  end

`ifndef END_PROPERTY_ONLY
  // TAP states: a TAP instruction scan needs many tck edges after trst_n rises
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SELECT_IR = 4'd9;

  always_comb begin
    if (started) begin
      // At most one tck edge more than clk edges, by the clock ratio
      tck_bound: assert (tck_edges <= clk_edges + 3'd1 || clk_edges == 3'd7);
      if (tck_edges != 3'd0 && clk_seen && !tck_rise && clk_edges != 3'd7)
        tck_bound_seen: assert (tck_edges <= clk_edges);

      if (tck_edges == 3'd0)
        tck_sync_first: assert (!tck_sync.early_first_q && !tck_sync.early_second_q);
      if (tck_edges == 3'd1)
        tck_sync_second: assert (!tck_sync.early_second_q);
      if (tck_edges <= 3'd1)
        tap_held: assert (tap.state_q == TEST_LOGIC_RESET);
      if (tck_edges == 3'd2)
        tap_state_2: assert (tap.state_q == TEST_LOGIC_RESET || tap.state_q == RUN_TEST_IDLE);
      if (tck_edges == 3'd3)
        tap_state_3: assert (tap.state_q == TEST_LOGIC_RESET || tap.state_q == RUN_TEST_IDLE
                             || tap.state_q == SELECT_DR);
      if (tck_edges == 3'd4)
        tap_state_4: assert (tap.state_q == TEST_LOGIC_RESET || tap.state_q == RUN_TEST_IDLE
                             || tap.state_q == SELECT_DR || tap.state_q == SELECT_IR
                             || tap.state_q == CAPTURE_DR);
      if (tck_edges <= 3'd4)
        tap_quiet: assert (!tap.request_q);

      // The mutated chain runs ahead of the one as written, by one edge at
      // most, and only right after trst_n rises
      chain_ahead: assert (plain_sync.early_first_q == mutated_sync.early_first_q
                           && (!plain_sync.early_second_q || mutated_sync.early_second_q)
                           && (!plain_sync.late_first_q || mutated_sync.late_first_q)
                           && (!plain_sync.late_second_q || mutated_sync.late_second_q));
      if (mutated_sync.early_second_q && !plain_sync.early_second_q)
        early_ahead: assert (clk_edges == 3'd1 && !plain_sync.late_first_q && !mutated_sync.late_first_q);
      if (mutated_sync.late_first_q && !plain_sync.late_first_q)
        late_first_ahead: assert (!`PLAIN.u_sync_request.first_q && !plain_sync.late_second_q
                                  && !mutated_sync.late_second_q);
      if (mutated_sync.late_second_q && !plain_sync.late_second_q)
        late_second_ahead: assert (!`PLAIN.u_sync_request.second_q && `PLAIN.state_q == 2'd0 && !`PLAIN.busy_q
                                   && !`PLAIN.done_q && !`PLAIN.select_q && !`PLAIN.write_enable_q
                                   && !`PLAIN.read_enable_q && !`PLAIN.compare_q && `PLAIN.fail_q == '0);

      same_state: assert (same_controllers);
    end
  end
`endif

endmodule
