// Directed tests of mxu_top for mutant survivors that the bench does not reach
`timescale 1ns/1ps

module mxu_directed_tb;
  import mxu_pkg::*;

  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // A BIST run in the idle unit holds op_ready low for this many clk cycles
  // (Test access, Memory BIST)
  localparam int IDLE_RUN_CYCLES = 645;
  localparam int DRAIN_TIMEOUT = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;

  logic op_valid = 1'b0;
  logic op_ready;
  logic [2:0] op_cmd = '0;
  logic [1:0] op_fmt = '0;
  logic [1:0] op_acc = '0;
  logic [2:0] op_sel = '0;
  logic [127:0] op_row = '0;
  logic [16*COLS-1:0] op_col = '0;

  logic drain_valid;
  logic drain_beat;
  logic [127:0] drain_data;

  logic reg_req = 1'b0;
  logic [5:0] reg_addr = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [39:0] scan_out;

  mxu_top dut (
    .clk, .rst_n, .reg_clk, .reg_rst_n, .tck, .trst_n, .op_valid, .op_ready, .op_cmd, .op_fmt, .op_acc,
    .op_sel, .op_row, .op_col, .drain_valid, .drain_beat, .drain_data, .reg_req, .reg_we(1'b0), .reg_addr,
    .reg_wdata(32'd0), .reg_ack, .reg_rdata, .tms, .tdi, .tdo, .scan_en(1'b0),
    .scan_mode(1'b0), .scan_in(40'd0), .scan_out
  );

  // Clocks. At the nominal clk period tck is exactly 32 clk periods, so a TAP
  // sequence that starts on a tck edge meets clk in the same phase every time.
  real clk_period = 1.25;
  string test_name = "";
  int errors = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    fork
      forever #(clk_period / 2.0) clk = !clk;
      forever #2.5 reg_clk = !reg_clk;
      forever #20.0 tck = !tck;
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Reference state of every accumulator, and the beats still expected
  logic [31:0] model [4][ROWS][COLS];
  logic [127:0] expected [$];

  initial begin
    for (int a = 0; a < 4; a++)
      for (int i = 0; i < ROWS; i++)
        for (int j = 0; j < COLS; j++)
          model[a][i][j] = '0;
  end

  function automatic void apply(input logic [2:0] cmd, input logic [1:0] fmt, input logic [1:0] acc,
                                input logic [2:0] sel, input logic [127:0] row, input logic [16*COLS-1:0] col);
    logic [127:0] beat;

    case (cmd)
      CMD_UPDATE, CMD_SET:
        for (int i = 0; i < ROWS; i++)
          for (int j = 0; j < COLS; j++)
            model[acc][i][j] = mxu_ref_pkg::cell_update(model[acc][i][j], fmt, row[16*i +: 16], col[16*j +: 16],
                                                        cmd == CMD_SET);
      CMD_READ_ROW: begin
        beat = '0;
        for (int j = 0; j < COLS; j++)
          beat[32*j +: 32] = model[acc][sel][j];
        expected.push_back(beat);
      end
      default: ;
    endcase
  endfunction

  // Link driver, one operation per accepting edge
  task automatic send(input logic [2:0] cmd, input logic [1:0] fmt, input logic [1:0] acc, input logic [2:0] sel,
                      input logic [127:0] row, input logic [16*COLS-1:0] col);
    @(negedge clk);
    op_valid = 1'b1;
    op_cmd = cmd;
    op_fmt = fmt;
    op_acc = acc;
    op_sel = sel;
    op_row = row;
    op_col = col;
    do @(posedge clk); while (!op_ready);
    apply(cmd, fmt, acc, sel, row, col);
    #0.1;
    op_valid = 1'b0;
  endtask

  // Drain monitor
  int beats = 0;

  always @(posedge clk) begin
    if (rst_n && drain_valid) begin
      beats++;
      if (expected.size() == 0)
        fail($sformatf("beat %h with no read outstanding", drain_data));
      else if (drain_data !== expected[0])
        fail($sformatf("beat %h, expected %h", drain_data, expected.pop_front()));
      else
        void'(expected.pop_front());
    end
  end

  task automatic wait_drained();
    int waited = 0;

    while (expected.size() != 0 && waited < DRAIN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d beats missing", expected.size()));
  endtask

  // TAP, one tck cycle per call, with tdo as the rising edge takes it
  logic tdo_at_edge;

  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    tdo_at_edge = tdo;
  endtask

  task automatic tap_load_instruction(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int k = 0; k < 4; k++)
      tap_step(k == 3, code[k]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Capture, shift and update one data register of WIDTH bits. The edge that
  // leaves Update-DR raises a BIST request under MBIST_START, and its cycle
  // is returned in update_cycle.
  task automatic tap_scan_data(input int width, output logic [7:0] captured, output longint update_cycle);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int k = 0; k < width; k++) begin
      tap_step(k == width - 1, 1'b0);
      if (k < 8)
        captured[k] = tdo_at_edge;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    update_cycle = cycle;
  endtask

  task automatic read_status(output logic [7:0] status);
    longint unused;

    tap_load_instruction(IR_MBIST_STATUS);
    tap_scan_data(8, status, unused);
  endtask

  // Resets, then the TAP in Run-Test/Idle
  task automatic reset_unit();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    while (!op_ready) @(posedge clk);
  endtask

  // Cycles from op_ready falling to rising again
  task automatic ready_low(output int cycles, output longint fall_cycle);
    while (op_ready) @(posedge clk);
    fall_cycle = cycle;
    cycles = 0;
    while (!op_ready) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic request_run(output longint update_cycle);
    logic [7:0] unused;

    tap_load_instruction(IR_MBIST_START);
    tap_scan_data(1, unused, update_cycle);
  endtask

  // Status scans until busy reads 0, as a tester polls
  task automatic check_status_pass();
    logic [7:0] status;
    int scans = 0;

    do begin
      read_status(status);
      scans++;
    end while (status[1] && scans < 20);
    if (status !== 8'h01)
      fail($sformatf("MBIST_STATUS %h after %0d scans, expected 01", status, scans));
  endtask

  // A run in the idle unit holds op_ready low for exactly IDLE_RUN_CYCLES
  task automatic test_bist_length();
    longint update_cycle;
    longint fall_cycle;
    int cycles;

    request_run(update_cycle);
    ready_low(cycles, fall_cycle);
    if (cycles != IDLE_RUN_CYCLES)
      fail($sformatf("op_ready low for %0d cycles, expected %0d", cycles, IDLE_RUN_CYCLES));
    check_status_pass();
  endtask

  // An operation accepted in the last cycle before op_ready falls runs before
  // the BIST takes the macros. A first run finds that cycle, counted from the
  // edge that leaves Update-DR, and it repeats because tck keeps its phase to clk.
  task automatic test_bist_takeover();
    longint first_update;
    longint second_update;
    longint fall_cycle;
    longint last_accept;
    int cycles;
    logic [127:0] row;
    logic [16*COLS-1:0] col;

    request_run(first_update);
    ready_low(cycles, fall_cycle);
    check_status_pass();

    for (int i = 0; i < ROWS; i++)
      row[16*i +: 16] = 16'(i + 2) << 8 | 16'(i + 3);
    for (int j = 0; j < COLS; j++)
      col[16*j +: 16] = 16'(j + 5) << 8 | 16'(j + 7);

    request_run(second_update);
    last_accept = second_update + (fall_cycle - first_update) - 1;
    while (cycle != last_accept)
      @(negedge clk);
    op_valid = 1'b1;
    op_cmd = CMD_SET;
    op_fmt = FMT_INT8;
    op_acc = 2'd0;
    op_sel = 3'd0;
    op_row = row;
    op_col = col;
    @(posedge clk);
    if (!op_ready)
      fail("SET not accepted in the last cycle before op_ready falls");
    apply(CMD_SET, FMT_INT8, 2'd0, 3'd0, row, col);
    #0.1;
    op_valid = 1'b0;
    @(posedge clk);
    if (op_ready)
      fail("op_ready still high after the SET");
    while (!op_ready)
      @(posedge clk);
    check_status_pass();

    for (int i = 0; i < ROWS; i++)
      send(CMD_READ_ROW, FMT_INT8, 2'd0, 3'(i), '0, '0);
    wait_drained();
  endtask

  // Register read, four-phase on reg_clk
  task automatic register_read(input logic [5:0] address, output logic [31:0] value);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = address;
    do @(negedge reg_clk); while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req = 1'b0;
    do @(negedge reg_clk); while (reg_ack !== 1'b0);
  endtask

  // Updates of one accumulator that alternate between INT8 and BF16 issue
  // one in three cycles, so the queue fills while the link offers an update
  // in every cycle. op_ready keeps room for the operation in the link
  // register and for one more, so STATUS never shows more than 63 entries.
  task automatic test_queue_full();
    logic [127:0] row;
    logic [16*COLS-1:0] col;
    logic [31:0] status;
    int highest = 0;
    bit streaming = 1'b1;

    fork
      begin
        for (int n = 0; n < 300; n++) begin
          for (int i = 0; i < ROWS; i++)
            row[16*i +: 16] = 16'(((n * 8 + i) * 40503) >> 3);
          for (int j = 0; j < COLS; j++)
            col[16*j +: 16] = 16'(((n * 4 + j) * 9973 + 17) >> 2);
          send(n == 0 ? CMD_SET : CMD_UPDATE, n % 2 == 0 ? FMT_INT8 : FMT_BF16, 2'd0, 3'd0, row, col);
        end
        streaming = 1'b0;
      end
      while (streaming) begin
        register_read(6'h01, status);
        if (int'(status[14:8]) > highest)
          highest = int'(status[14:8]);
      end
    join
    $display("highest occupancy read: %0d", highest);
    if (highest > 63)
      fail($sformatf("STATUS showed %0d queued operations, at most 63 expected", highest));
    for (int i = 0; i < ROWS; i++)
      send(CMD_READ_ROW, FMT_INT8, 2'd0, 3'(i), '0, '0);
    wait_drained();
  endtask

  // 258 INT8 updates leave 0xFF800800, a NaN with fraction bit 11 alone, and
  // a BF16 update then reads it as FP32 and must give the canonical NaN
  task automatic test_int_nan();
    send(CMD_SET, FMT_INT8, 2'd0, 3'd0, {ROWS{16'h8080}}, {COLS{16'h7979}});
    repeat (257)
      send(CMD_UPDATE, FMT_INT8, 2'd0, 3'd0, {ROWS{16'h8080}}, {COLS{16'h7F7F}});
    send(CMD_READ_ROW, FMT_INT8, 2'd0, 3'd6, '0, '0);
    send(CMD_UPDATE, FMT_BF16, 2'd0, 3'd0, '0, '0);
    for (int i = 0; i < ROWS; i++)
      send(CMD_READ_ROW, FMT_INT8, 2'd0, 3'(i), '0, '0);
    wait_drained();
  endtask

  task automatic read_rows(input logic [1:0] accumulator);
    for (int i = 0; i < ROWS; i++)
      send(CMD_READ_ROW, FMT_BF16, accumulator, 3'(i), '0, '0);
  endtask

  // Cancellations that leave one bit of the align stage's window sum at each
  // place from 25 down to 2: 1 + 2^-j less 1 for j up to 23, which puts the
  // bit at 26 - j, and 1 - 2^-24 less 1, whose bit is the guard bit
  task automatic test_round_count();
    logic [15:0] term;

    for (int j = 1; j <= 24; j++) begin
      term = 16'((127 - j) << 7) | (j == 24 ? 16'h8000 : 16'h0000);
      send(CMD_SET, FMT_BF16, 2'd0, 3'd0, {ROWS{16'h3F80}}, {COLS{16'h3F80}});
      send(CMD_UPDATE, FMT_BF16, 2'd0, 3'd0, {ROWS{term}}, {COLS{16'h3F80}});
      send(CMD_UPDATE, FMT_BF16, 2'd0, 3'd0, {ROWS{16'hBF80}}, {COLS{16'h3F80}});
      read_rows(2'd0);
    end
    wait_drained();
  endtask

  // A SET to -0 from a zero product with a large exponent (-0 times 2^127),
  // then +0 added two cycles later through the forward path, which must give
  // +0
  task automatic test_zero_forward();
    send(CMD_SET, FMT_BF16, 2'd0, 3'd0, {ROWS{16'h8000}}, {COLS{16'h7F00}});
    send(CMD_UPDATE, FMT_BF16, 2'd0, 3'd0, {ROWS{16'h0000}}, {COLS{16'h7F00}});
    read_rows(2'd0);
    wait_drained();
  endtask

  initial begin
    #1000000.0;
    fail("watchdog");
    $display("BENCH FAIL: test %s", test_name);
    $finish;
  end

  initial begin
    reset_unit();
    case (test_name)
      "bist_length": test_bist_length();
      "bist_takeover": test_bist_takeover();
      "queue_full": test_queue_full();
      "int_nan": test_int_nan();
      "round_count": test_round_count();
      "zero_forward": test_zero_forward();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    repeat (20) @(posedge clk);
    $display("%0d beats checked, %0d cycles", beats, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
