// Testbench of one mxu_tile, driven as the top drives it and checked against the reference model
`timescale 1ns/1ps

module tile_tb;
  import mxu_pkg::*;

  localparam int ACCS = 4;
  localparam int RESET_EDGES = 10;
  localparam int STREAM_OPERATIONS = 1500;
  localparam int MIXED_OPERATIONS = 2000;
  localparam longint WATCHDOG_CYCLES = 100000;

  // Ports
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [4:0]         scan_out;
  logic               in_valid = 1'b0;
  logic               in_set = 1'b0;
  logic [1:0]         in_fmt = '0;
  logic [1:0]         in_acc = '0;
  logic               in_read = 1'b0;
  logic               in_read_col = 1'b0;
  logic [1:0]         in_col_sel = '0;
  logic [1:0]         in_lane = '0;
  logic [15:0]        in_row = '0;
  logic [16*COLS-1:0] in_col = '0;
  logic [127:0]       out_slice;

  mxu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_set(in_set),
    .in_fmt(in_fmt),
    .in_acc(in_acc),
    .in_read(in_read),
    .in_read_col(in_read_col),
    .in_col_sel(in_col_sel),
    .in_lane(in_lane),
    .in_row(in_row),
    .in_col(in_col),
    .out_slice(out_slice)
  );

  // Run control
  real         period = 1.25;
  int          seed = 1;
  logic [1:0]  lane = 2'd0;
  logic [31:0] random_state = 32'h2545F491;
  longint      edge_count = 0;
  int          error_count = 0;
  int          updates_checked = 0;
  int          reads_checked = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("FAIL at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    #(period * real'(WATCHDOG_CYCLES));
    $display("BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Random numbers
  // The bench keeps its own generator so that a run depends only on +seed.
  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Operations as the tile's input register takes them
  typedef struct packed {
    logic               update;
    logic               read;
    logic               set;
    logic [1:0]         fmt;
    logic [1:0]         acc;
    logic               read_column;
    logic [1:0]         column_select;
    logic [1:0]         lane;
    logic [15:0]        row;
    logic [16*COLS-1:0] col;
    logic               check_value;
    logic [31:0]        value;
  } operation_t;

  function automatic operation_t update_operation(input logic set, input logic [1:0] fmt, input logic [1:0] acc,
                                                  input logic [15:0] row, input logic [16*COLS-1:0] col);
    operation_t op = '0;
    op.update = 1'b1;
    op.set = set;
    op.fmt = fmt;
    op.acc = acc;
    op.row = row;
    op.col = col;
    return op;
  endfunction

  function automatic operation_t read_operation(input logic [1:0] acc, input logic read_column,
                                                input logic [1:0] column_select);
    operation_t op = '0;
    op.read = 1'b1;
    op.acc = acc;
    op.read_column = read_column;
    op.column_select = column_select;
    op.lane = lane;
    return op;
  endfunction

  // Reference state
  logic [31:0] acc_model [ACCS][COLS];
  logic        acc_known [ACCS][COLS];
  operation_t  update_pipe [4];
  operation_t  read_pipe [2];
  logic [127:0] expected_slice = '0;
  logic [127:0] expected_mask = '0;
  int          reset_edges = 0;
  bit          checking = 1'b0;
  logic        read_value_check = 1'b0;
  logic [31:0] read_value_expected = '0;

  initial begin
    for (int a = 0; a < ACCS; a++)
      for (int j = 0; j < COLS; j++) begin
        acc_model[a][j] = '0;
        acc_known[a][j] = 1'b0;
      end
    foreach (update_pipe[s])
      update_pipe[s] = '0;
    foreach (read_pipe[s])
      read_pipe[s] = '0;
  end

  function automatic void expect_read(input operation_t op);
    if (op.check_value)
      for (int j = 0; j < COLS; j++)
        if (acc_known[op.acc][j] && acc_model[op.acc][j] !== op.value)
          fail($sformatf("model gives %08h for acc %0d column %0d, the case expects %08h",
                         acc_model[op.acc][j], op.acc, j, op.value));

    if (!op.read_column) begin
      for (int j = 0; j < COLS; j++) begin
        expected_slice[32*j +: 32] = acc_model[op.acc][j];
        expected_mask[32*j +: 32] = {32{acc_known[op.acc][j]}};
      end
    end else begin
      expected_slice[32*op.lane +: 32] = acc_model[op.acc][op.column_select];
      expected_mask[32*op.lane +: 32] = {32{acc_known[op.acc][op.column_select]}};
    end
    reads_checked++;
  endfunction

  function automatic void write_model(input operation_t op);
    for (int j = 0; j < COLS; j++) begin
      acc_model[op.acc][j] = mxu_ref_pkg::cell_update(acc_model[op.acc][j], op.fmt, op.row,
                                                      op.col[16*j +: 16], op.set);
      if (op.set)
        acc_known[op.acc][j] = 1'b1;
    end
    updates_checked++;
  endfunction

  // Pipeline model
  // An update registered at edge T writes at T+4 unless the reset is low at
  // T+1, T+2 or T+3. A read registered at T loads the slice at T+2 unless the
  // reset is low at T+1, and the slice holds zero after every other edge.
  always @(posedge clk) begin
    operation_t taken;
    taken = '0;
    taken.update = in_valid;
    taken.read = in_read;
    taken.set = in_set;
    taken.fmt = in_fmt;
    taken.acc = in_acc;
    taken.read_column = in_read_col;
    taken.column_select = in_col_sel;
    taken.lane = in_lane;
    taken.row = in_row;
    taken.col = in_col;
    taken.check_value = read_value_check;
    taken.value = read_value_expected;

    expected_slice = '0;
    expected_mask = '1;
    if (read_pipe[1].read)
      expect_read(read_pipe[1]);

    if (update_pipe[3].update)
      write_model(update_pipe[3]);

    if (rst_n !== 1'b1) begin
      for (int s = 0; s < 3; s++)
        update_pipe[s].update = 1'b0;
      read_pipe[0].read = 1'b0;
      taken.update = 1'b0;
      taken.read = 1'b0;
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (reset_edges >= 2)
      checking = 1'b1;

    update_pipe[3] = update_pipe[2];
    update_pipe[2] = update_pipe[1];
    update_pipe[1] = update_pipe[0];
    update_pipe[0] = taken;
    read_pipe[1] = read_pipe[0];
    read_pipe[0] = taken;
    edge_count++;
  end

  // Slice check in every cycle
  always @(negedge clk) begin
    if (checking && ((out_slice ^ expected_slice) & expected_mask) !== '0)
      fail($sformatf("out_slice %032h, expected %032h (mask %032h)", out_slice, expected_slice, expected_mask));
  end

  // Issue rules
  longint last_update [ACCS];
  logic   last_integer [ACCS];
  longint last_read_column;

  function automatic void clear_scoreboard();
    for (int a = 0; a < ACCS; a++) begin
      last_update[a] = -100;
      last_integer[a] = 1'b0;
    end
    last_read_column = -100;
  endfunction

  function automatic bit allowed(input operation_t op, input longint at);
    if (op.update) begin
      if (at - last_update[op.acc] < ((op.fmt == FMT_INT8) == last_integer[op.acc] ? 2 : 3))
        return 1'b0;
    end
    if (op.read) begin
      if (at - last_update[op.acc] < 3)
        return 1'b0;
      if (at - last_read_column < 2)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Spine B holds whatever the issue logic last gave it, so the fields of an
  // idle cycle are random here.
  task automatic drive_idle();
    in_valid = 1'b0;
    in_read = 1'b0;
    in_set = random32() % 2 == 0;
    in_fmt = 2'(random32());
    in_acc = 2'(random32());
    in_read_col = random32() % 2 == 0;
    in_col_sel = 2'(random32());
    in_row = 16'(random32());
    for (int w = 0; w < COLS / 2; w++)
      in_col[32*w +: 32] = random32();
    read_value_check = 1'b0;
  endtask

  task automatic drive(input operation_t op);
    in_valid = op.update;
    in_read = op.read;
    in_set = op.set;
    in_fmt = op.fmt;
    in_acc = op.acc;
    in_read_col = op.read_column;
    in_col_sel = op.column_select;
    in_row = op.row;
    in_col = op.col;
    read_value_check = op.check_value;
    read_value_expected = op.value;
  endtask

  task automatic issue(input operation_t op);
    longint at;
    forever begin
      @(negedge clk);
      at = edge_count + 1;
      if (allowed(op, at))
        break;
      drive_idle();
    end
    drive(op);
    if (op.update) begin
      last_update[op.acc] = at;
      last_integer[op.acc] = op.fmt == FMT_INT8;
    end
    if (op.read && op.read_column)
      last_read_column = at;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  // Reset of the tile
  // The first reset edge can still see an operation from spine B, which the
  // same reset clears for the edges after it. A new lane strap is applied
  // only after that first edge.
  task automatic reset_tile(input int edges);
    @(negedge clk);
    rst_n = 1'b0;
    drive_idle();
    in_valid = random32() % 2 == 0;
    in_read = !in_valid && random32() % 2 == 0;
    repeat (edges - 1) begin
      @(negedge clk);
      drive_idle();
      in_lane = lane;
    end
    @(negedge clk);
    rst_n = 1'b1;
    drive_idle();
    clear_scoreboard();
  endtask

  // Directed cases
  // Every column gets the same operands, and a read of the whole row checks
  // the model and the tile against the stated word.
  task automatic directed(input logic set, input logic [1:0] fmt, input logic [15:0] x, input logic [15:0] y,
                          input logic [31:0] value);
    operation_t read;
    issue(update_operation(set, fmt, 2'd0, x, {COLS{y}}));
    read = read_operation(2'd0, 1'b0, 2'd0);
    read.check_value = 1'b1;
    read.value = value;
    issue(read);
  endtask

  task automatic directed_cases();
    directed(1'b1, FMT_BF16, 16'h3F80, 16'h3F80, 32'h3F800000);
    directed(1'b0, FMT_BF16, 16'h3380, 16'h3F80, 32'h3F800000);
    directed(1'b0, FMT_BF16, 16'h3400, 16'h3F80, 32'h3F800001);
    directed(1'b0, FMT_BF16, 16'h3380, 16'h3F80, 32'h3F800002);
    directed(1'b1, FMT_BF16, 16'h7F7F, 16'h3F80, 32'h7F7F0000);
    directed(1'b0, FMT_BF16, 16'h7B7F, 16'h3F80, 32'h7F7FFF00);
    directed(1'b0, FMT_BF16, 16'h777F, 16'h3F80, 32'h7F7FFFFF);
    directed(1'b0, FMT_BF16, 16'h7F00, 16'h3F80, 32'h7F800000);
    directed(1'b1, FMT_BF16, 16'h0080, 16'h3F00, 32'h00000000);
    directed(1'b1, FMT_BF16, 16'h0001, 16'h7F00, 32'h00000000);
    directed(1'b1, FMT_E4M3, 16'h0001, 16'h0001, 32'h36800000);
    directed(1'b1, FMT_E5M2, 16'h0303, 16'h3C3C, 32'h38C00000);
    directed(1'b1, FMT_E5M2, 16'h0202, 16'h3C3C, 32'h38800000);
    directed(1'b1, FMT_E5M2, 16'h0101, 16'h3C3C, 32'h38000000);
    directed(1'b0, FMT_E5M2, 16'h007C, 16'h0000, 32'h7FC00000);
    directed(1'b1, FMT_BF16, 16'h8000, 16'h3F80, 32'h80000000);
    directed(1'b0, FMT_INT8, 16'h00FF, 16'h0001, 32'h7FFFFFFF);
    directed(1'b0, FMT_INT8, 16'h0101, 16'h0101, 32'h80000001);
    directed(1'b1, FMT_INT8, 16'h8080, 16'h8080, 32'h00008000);
    directed(1'b1, FMT_E4M3, 16'h8080, 16'h0000, 32'h80000000);
    directed(1'b1, FMT_E4M3, 16'h8000, 16'h0000, 32'h00000000);
    directed(1'b1, FMT_E5M2, 16'h8080, 16'h0000, 32'h80000000);
    // Products 143/64 and -144/64 leave a single unit of the pair sum, far
    // below the top byte of its leading-zero count
    directed(1'b1, FMT_E4M3, 16'hBC3B, 16'h3C3D, 32'hBC800000);
    directed(1'b1, FMT_E4M3, 16'h3BBC, 16'h3D3C, 32'hBC800000);
    directed(1'b1, FMT_E4M3, 16'h3CBB, 16'h3C3D, 32'h3C800000);
    directed(1'b1, FMT_BF16, 16'h3F80, 16'h3F80, 32'h3F800000);
    directed(1'b0, FMT_BF16, 16'hBF81, 16'h3F80, 32'hBC000000);
    directed(1'b1, FMT_BF16, 16'h3F80, 16'h3F80, 32'h3F800000);
    directed(1'b0, FMT_BF16, 16'h3F81, 16'hBF80, 32'hBC000000);
  endtask

  // Random elements
  function automatic logic [15:0] bf16_element();
    logic [15:0] specials [12] = '{16'h0000, 16'h8000, 16'h7F80, 16'hFF80, 16'h7FC0, 16'h0001, 16'h0080,
                                   16'h7F7F, 16'h3F80, 16'hBF80, 16'h3380, 16'h3400};
    logic [15:0] value = 16'(random32());
    case (random_below(4))
      0: return specials[random_below(12)];
      1: return value;
      default: return {value[15], 8'(8'd120 + 8'(random_below(15))), value[6:0]};
    endcase
  endfunction

  function automatic logic [7:0] fp8_byte(input logic [1:0] fmt);
    logic [7:0] e4m3 [8] = '{8'h00, 8'h80, 8'h01, 8'h07, 8'h08, 8'h7E, 8'h7F, 8'h38};
    logic [7:0] e5m2 [8] = '{8'h00, 8'h80, 8'h01, 8'h03, 8'h04, 8'h7B, 8'h7C, 8'h7D};
    logic [7:0] int8 [5] = '{8'h80, 8'h7F, 8'hFF, 8'h00, 8'h01};
    if (random_below(4) != 0)
      return 8'(random32());
    case (fmt)
      FMT_E4M3: return e4m3[random_below(8)];
      FMT_E5M2: return e5m2[random_below(8)];
      default: return int8[random_below(5)];
    endcase
  endfunction

  // A byte of the other sign with a nearby magnitude, so that the two
  // products of a pair cancel to a few bits
  function automatic logic [7:0] near_negative(input logic [7:0] value);
    logic [7:0] result = value ^ 8'h80;
    case (random_below(4))
      0: result[6:0] = result[6:0] - 7'd1;
      1: result[6:0] = result[6:0] + 7'd1;
      2: result[6:0] = result[6:0] + 7'd2;
      default: ;
    endcase
    return result;
  endfunction

  function automatic logic [15:0] element(input logic [1:0] fmt);
    logic [15:0] value;
    if (fmt == FMT_BF16)
      return bf16_element();
    value[7:0] = fp8_byte(fmt);
    value[15:8] = fp8_byte(fmt);
    return value;
  endfunction

  function automatic operation_t random_update(input logic [1:0] fmt);
    logic [15:0] row = element(fmt);
    logic [16*COLS-1:0] col;
    logic [7:0] low;
    logic set;

    for (int j = 0; j < COLS; j++)
      col[16*j +: 16] = element(fmt);

    // Cancelling pairs in the FP8 formats
    if ((fmt == FMT_E4M3 || fmt == FMT_E5M2) && random_below(3) == 0) begin
      row[15:8] = near_negative(row[7:0]);
      for (int j = 0; j < COLS; j++) begin
        low = col[16*j +: 8];
        col[16*j + 8 +: 8] = random_below(2) == 0 ? low : near_negative(low) ^ 8'h80;
      end
    end

    set = random_below(8) == 0;
    return update_operation(set, fmt, 2'(random32()), row, col);
  endfunction

  task automatic random_stream(input int operations, input int fmt_choice);
    logic [1:0] fmt;
    logic [1:0] acc;
    int choice;
    for (int n = 0; n < operations; n++) begin
      fmt = fmt_choice < 0 ? 2'(random32()) : 2'(fmt_choice);
      choice = random_below(20);
      acc = 2'(random32());
      if (choice < 12)
        issue(random_update(fmt));
      else if (choice < 16)
        issue(read_operation(acc, 1'b0, 2'd0));
      else if (choice < 18)
        issue(read_operation(acc, 1'b1, 2'(random32())));
      else if (choice < 19)
        idle(1);
      else
        idle(2 + random_below(3));
    end
  endtask

  // Every accumulator of every column gets a value before anything reads it
  task automatic set_all();
    logic [15:0] row;
    logic [16*COLS-1:0] col;
    for (int a = 0; a < ACCS; a++) begin
      row = bf16_element();
      for (int j = 0; j < COLS; j++)
        col[16*j +: 16] = bf16_element();
      issue(update_operation(1'b1, FMT_BF16, 2'(a), row, col));
    end
  endtask

  task automatic read_all();
    for (int a = 0; a < ACCS; a++)
      issue(read_operation(2'(a), 1'b0, 2'd0));
  endtask

  initial begin
    int value;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E3779B9);
    if ($value$plusargs("lane=%d", value))
      lane = 2'(value);
    in_lane = lane;
    clear_scoreboard();

    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;

    directed_cases();

    set_all();
    for (int fmt = 0; fmt < 4; fmt++) begin
      random_stream(STREAM_OPERATIONS, fmt);
      read_all();
    end

    for (int part = 0; part < 8; part++) begin
      random_stream(MIXED_OPERATIONS / 8, -1);
      lane = lane + 2'd1;
      reset_tile(2 + random_below(7));
      read_all();
    end

    idle(8);
    if (error_count != 0 || reads_checked == 0) begin
      $display("BENCH FAIL: %0d errors, %0d reads checked", error_count, reads_checked);
    end else begin
      $display("tile_tb: %0d updates and %0d reads checked in %0d cycles, seed %0d, lane %0d",
               updates_checked, reads_checked, edge_count, seed, lane);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
