diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/mxu_spine_copy.sv",
     "rtl/mxu_drain.sv",
     "rtl/mxu_registers.sv",
+    "rtl/mxu_updates.sv",
     "rtl/mxu_register_port.sv",
     "rtl/mxu_tap.sv",
     "rtl/mxu_bist.sv",
@@ -65,6 +66,7 @@
     "files": [
       "model/mxu_ref_pkg.sv",
       "tb/mxu_tb_stimulus_pkg.sv",
+      "tb/mxu_tb_updates_pkg.sv",
       "tb/mxu_tb.sv"
     ],
     "inc": [
@@ -79,13 +81,13 @@
       "+test=fp8",
       "+test=bf16",
       "+test=hazards+arith",
-      "+test=reserved",
-      "+test=regport",
+      "+test=reserved+updates_clear",
+      "+test=regport+updates",
       "+test=bist",
       "+test=bist_fault+scan_mode +sram_fault=2:58:41:0",
-      "+test=reset_main",
-      "+test=reset_reg",
-      "+test=reset_tap",
+      "+test=reset_main+updates_reset_main",
+      "+test=reset_reg+updates_reset_reg",
+      "+test=reset_tap+updates_reset_tap",
       "+test=random +seed=1"
     ]
   },
diff -ruN a/model/mxu_ref_pkg.sv b/model/mxu_ref_pkg.sv
--- a/model/mxu_ref_pkg.sv
+++ b/model/mxu_ref_pkg.sv
@@ -230,4 +230,27 @@
     return encode_fp32(add(start, term));
   endfunction
 
+  // Registers
+
+  // ID carries the release's minor number in bits 7:4 and COLS in bits 3:0
+  localparam logic [31:0] ID_BASE = 32'h4D580100;
+  localparam int RELEASE_MINOR = 1;
+
+  function automatic logic [31:0] identity(input int cols);
+    return ID_BASE | 32'(RELEASE_MINOR << 4) | 32'(cols);
+  endfunction
+
+  // UPDATE (0) and SET (1) are counted at issue
+  function automatic bit counted(input logic [2:0] cmd);
+    return cmd == 3'd0 || cmd == 3'd1;
+  endfunction
+
+  // UPDATES over one clk cycle. A clear in the cycle of an issue leaves 1,
+  // because the clear acts first.
+  function automatic logic [31:0] updates_step(input logic [31:0] count, input bit clear, input bit issued);
+    if (clear)
+      return 32'(issued);
+    return count + 32'(issued);
+  endfunction
+
 endpackage
diff -ruN a/rtl/mxu_top.sv b/rtl/mxu_top.sv
--- a/rtl/mxu_top.sv
+++ b/rtl/mxu_top.sv
@@ -105,6 +105,7 @@
   logic [5:0]             access_address;
   logic [31:0]            access_data;
   logic [31:0]            register_read_data;
+  logic [31:0]            updates_read_data;
   logic                   bist_request;
   logic                   bist_acknowledge;
   logic                   bist_busy;
@@ -551,7 +552,7 @@
     .access_write(access_write),
     .access_address(access_address),
     .access_data(access_data),
-    .read_data(register_read_data)
+    .read_data(updates_read_data)
   );
 
   assign reg_ack = register_ack_q && register_early_rst_n;
@@ -572,6 +573,17 @@
     .occupancy(queue_count)
   );
 
+  mxu_updates u_updates (
+    .clk(clk),
+    .rst_n(main_rst_n),
+    .update_valid(issue_update_valid),
+    .access(access),
+    .access_write(access_write),
+    .access_address(access_address),
+    .read_in(register_read_data),
+    .read_out(updates_read_data)
+  );
+
   // TAP and memory BIST
   mxu_tap u_tap (
     .tck(tck),
diff -ruN a/rtl/mxu_updates.sv b/rtl/mxu_updates.sv
--- a/rtl/mxu_updates.sv
+++ b/rtl/mxu_updates.sv
@@ -0,0 +1,56 @@
+// The update counter counts UPDATE and SET operations by the issue stage's
+// registered strobe. A clear written to UPDATES passes one register as well,
+// so that the clear and an update meet in the counter exactly as they met at
+// issue. The read stage follows the register read multiplexer: it returns the
+// count at UPDATES and sets the release field of ID, and passes every other
+// read through.
+module mxu_updates (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        update_valid,
+  input  logic        access,
+  input  logic        access_write,
+  input  logic [5:0]  access_address,
+  input  logic [31:0] read_in,
+  output logic [31:0] read_out
+);
+
+  localparam logic [5:0] ADDRESS_ID = 6'h00;
+  localparam logic [5:0] ADDRESS_UPDATES = 6'h04;
+  localparam int RELEASE_BIT = 4;
+
+  logic        clear;
+  logic        clear_q;
+  logic [31:0] count_q;
+  logic        read;
+
+  // Counter
+  assign clear = access && access_write && access_address == ADDRESS_UPDATES;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_q <= 1'b0;
+      count_q <= 32'd0;
+    end else begin
+      clear_q <= clear;
+      if (clear_q) begin
+        count_q <= 32'(update_valid);
+      end else if (update_valid) begin
+        count_q <= count_q + 32'd1;
+      end
+    end
+  end
+
+  // Read stage
+  assign read = access && !access_write;
+
+  always_comb begin
+    read_out = read_in;
+    if (read && access_address == ADDRESS_UPDATES) begin
+      read_out = count_q;
+    end else if (read && access_address == ADDRESS_ID) begin
+      read_out[RELEASE_BIT] = 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/tb/mxu_tb.sv b/tb/mxu_tb.sv
--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -12,13 +12,15 @@
   localparam int IDLE_READ_LATENCY = 9;
   localparam int MARCH_LENGTH = 10 * 64;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D580100 | 32'(COLS);
+  localparam logic [31:0] ID_VALUE = mxu_ref_pkg::identity(COLS);
   localparam logic [31:0] IDCODE_VALUE = 32'h16D78001;
 
   localparam logic [5:0] ADDR_ID = 6'h00;
   localparam logic [5:0] ADDR_STATUS = 6'h01;
   localparam logic [5:0] ADDR_ERROR = 6'h02;
   localparam logic [5:0] ADDR_SCRATCH = 6'h03;
+  localparam logic [5:0] ADDR_UPDATES = 6'h04;
+  localparam int FIRST_UNUSED_ADDR = 5;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST_START = 4'b1000;
@@ -210,6 +212,12 @@
   int accepted_count = 0;
   int beats_checked = 0;
 
+  // UPDATES model
+  typedef mxu_tb_updates_pkg::mxu_tb_updates updates_model_t;
+  int updates_accepted = 0;
+  logic [31:0] updates_low;
+  logic [31:0] updates_high;
+
   // Reset and mode windows
   bit main_armed = 1'b0;
   bit reg_armed = 1'b0;
@@ -304,6 +312,10 @@
     issue_edge_of[op.tag] = issue;
     last_issue = issue;
     outstanding_issues.push_back(issue);
+    if (mxu_ref_pkg::counted(op.cmd)) begin
+      updates_model_t::issued(issue);
+      updates_accepted++;
+    end
 
     case (op.cmd)
       CMD_UPDATE, CMD_SET: begin
@@ -350,6 +362,22 @@
     endcase
   endfunction
 
+  function automatic void updates_set_origin(input longint first, input longint last, input logic [31:0] value);
+    updates_model_t::set_origin(first, last, value);
+  endfunction
+
+  // Lowest and highest count that a read between edges first and last can return
+  function automatic void updates_bounds(input longint first, input longint last);
+    updates_model_t::bounds(first, last);
+    updates_low = updates_model_t::low;
+    updates_high = updates_model_t::high;
+  endfunction
+
+  function automatic logic [31:0] updates_replay(input logic [31:0] value, input longint start,
+                                                 input longint clear_edge, input longint stop);
+    return updates_model_t::replay(value, start, clear_edge, stop);
+  endfunction
+
   function automatic int outstanding_now();
     while (outstanding_issues.size() > 0 && outstanding_issues[0] <= clk_edge)
       void'(outstanding_issues.pop_front());
@@ -801,13 +829,18 @@
   endfunction
 
   // Register port driver, changes inputs on the falling reg_clk edge. It keeps the
-  // cycles from its request to the acknowledge in reg_ack_cycles.
+  // cycles from its request to the acknowledge in reg_ack_cycles. With at_once set,
+  // the request rises on the falling edge that the caller has just waited for.
   int reg_ack_cycles = 0;
+  longint reg_request_edge = 0;
+  string updates_problem;
 
   task automatic reg_access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
-                            output logic [31:0] rdata, input int hold = 0);
+                            output logic [31:0] rdata, input int hold = 0, input bit at_once = 1'b0);
     int waited;
-    @(negedge reg_clk);
+    if (!at_once)
+      @(negedge reg_clk);
+    reg_request_edge = clk_edge;
     reg_req = 1'b1;
     reg_we = write;
     reg_addr = addr;
@@ -823,6 +856,11 @@
     end
     reg_ack_cycles = waited;
     rdata = reg_rdata_sampled;
+    if (addr == ADDR_UPDATES) begin
+      updates_problem = updates_model_t::access(write, rdata, reg_request_edge, reg_ack_rise_edge);
+      if (updates_problem != "")
+        fail(updates_problem);
+    end
     repeat (hold) @(negedge reg_clk);
     reg_req = 1'b0;
     reg_we = 1'(random32() >> 0);
@@ -1032,6 +1070,7 @@
     expected.delete();
     clear_issue_model();
     reserved_count = 0;
+    updates_model_t::main_reset(clk_edge);
   endtask
 
   task automatic main_reset_release();
diff -ruN a/tb/mxu_tb_tests.sv b/tb/mxu_tb_tests.sv
--- a/tb/mxu_tb_tests.sv
+++ b/tb/mxu_tb_tests.sv
@@ -59,6 +59,7 @@
     longint idle_latency;
     longint span;
     real rate;
+    logic [31:0] value;
 
     set_all(first_format);
     idle_tag = send_read_row(3, random_below(ROWS));
@@ -66,10 +67,13 @@
     expect_latency(idle_tag, IDLE_READ_LATENCY, "READ_ROW in the idle unit");
     idle_latency = beat0_edge_of.exists(idle_tag) ? beat0_edge_of[idle_tag] - accept_edge_of[idle_tag] : 0;
 
+    reg_write(ADDR_UPDATES, random32());
     first_tag = next_tag;
     for (int k = 0; k < count; k++)
       void'(send_update(CMD_UPDATE, k < count / 2 ? first_format : second_format, k % 3, 1));
     close_tag = send_read_row(3, random_below(ROWS));
+    wait_clk(count / 2);
+    reg_read(ADDR_UPDATES, value);
     wait_quiet();
 
     if (!beat0_edge_of.exists(close_tag) || idle_latency == 0) begin
@@ -84,6 +88,11 @@
       $display("FIGURE workload_start_ns %.1f", (real'(accept_edge_of[first_tag]) - 0.5) * clk_period);
       $display("FIGURE workload_end_ns %.1f", (real'(beat0_edge_of[close_tag]) - 0.5) * clk_period);
     end
+    if (rate < 0.999)
+      fail($sformatf("%s is %.4f, below 0.999", figure, rate));
+    reg_read(ADDR_UPDATES, value);
+    if (value !== 32'(count))
+      fail($sformatf("UPDATES reads %h after a stream of %0d updates", value, count));
 
     for (int a = 0; a < 3; a++)
       send_read_all(a);
@@ -429,13 +438,13 @@
     reg_write(ADDR_SCRATCH, written[3]);
     reg_write(ADDR_ID, written[0]);
     reg_write(ADDR_STATUS, written[1]);
-    for (int addr = 4; addr < 64; addr++)
+    for (int addr = FIRST_UNUSED_ADDR; addr < 64; addr++)
       reg_write(6'(addr), written[addr]);
     reg_expect(ADDR_ID, ID_VALUE, "ID after writes");
     check_status_idle("STATUS after writes");
     reg_expect(ADDR_ERROR, 32'h0, "ERROR after writes elsewhere");
     reg_expect(ADDR_SCRATCH, written[3], "SCRATCH after writes elsewhere");
-    for (int addr = 4; addr < 64; addr++)
+    for (int addr = FIRST_UNUSED_ADDR; addr < 64; addr++)
       reg_expect(6'(addr), 32'h0, "unused address");
 
     // Request held long after the acknowledge, then the next request at once
@@ -1089,13 +1098,18 @@
       end
       begin
         while (link_busy) begin
-          case (random_below(4))
+          case (random_below(6))
             0: begin
               scratch = random32();
               reg_write(ADDR_SCRATCH, scratch);
               reg_expect(ADDR_SCRATCH, scratch, "SCRATCH during traffic");
             end
             1: reg_expect(ADDR_ID, ID_VALUE, "ID during traffic");
+            2: reg_read(ADDR_UPDATES, value);
+            3: if (random_below(4) == 0)
+              reg_write(ADDR_UPDATES, random32());
+            else
+              reg_read(ADDR_UPDATES, value);
             default: check_status_fields("STATUS during traffic");
           endcase
           repeat (random_below(30)) @(negedge reg_clk);
@@ -1103,6 +1117,7 @@
       end
     join
     reg_expect(ADDR_ERROR, error_value(reserved_count), "ERROR after random traffic");
+    reg_read(ADDR_UPDATES, value);
     check_status_idle("STATUS after random traffic");
   endtask
 
@@ -1147,6 +1162,10 @@
     typed_case(CMD_SET, FMT_E4M3, 16'h8080, 16'h0000, 32'h80000000, "E4M3 pair of negative zeros");
     typed_case(CMD_SET, FMT_E4M3, 16'h8000, 16'h0000, 32'h00000000, "E4M3 zeros of both signs");
     typed_case(CMD_SET, FMT_E5M2, 16'h8080, 16'h0000, 32'h80000000, "E5M2 pair of negative zeros");
+    // Products 143/64 and -144/64 cancel to one unit of the pair's 8-bit window, so the sum's
+    // leading one sits below the top 8 bits of its leading-zero count
+    typed_case(CMD_SET, FMT_E4M3, 16'hBC3B, 16'h3C3D, 32'hBC800000, "E4M3 pair cancelled to one unit");
+    typed_case(CMD_SET, FMT_E4M3, 16'h3BBC, 16'h3D3C, 32'hBC800000, "E4M3 pair cancelled, swapped");
     typed_case(CMD_SET, FMT_BF16, 16'h3F80, 16'h3F80, 32'h3F800000, "SET 1.0 again");
     typed_case(CMD_UPDATE, FMT_BF16, 16'hBF81, 16'h3F80, 32'hBC000000, "equal exponents, larger term");
     typed_case(CMD_SET, FMT_BF16, 16'h3F80, 16'h3F80, 32'h3F800000, "SET 1.0 once more");
@@ -1260,6 +1279,388 @@
     expect_ready_rise("main reset after scan_mode");
   endtask
 
+  // UPDATES register
+
+  // Withdraws whatever the link still offers, so that nothing issues after a reset
+  task automatic withdraw_link();
+    traffic_on = 1'b0;
+    link_pending.delete();
+    presenting = 1'b0;
+  endtask
+
+  // UPDATE and SET counted in every format, among reads, reserved operations and a BIST run
+  task automatic test_updates();
+    logic [1:0] formats[4] = '{FMT_BF16, FMT_E4M3, FMT_E5M2, FMT_INT8};
+    logic [5:0] others[10] = '{ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_SCRATCH, 6'h05, 6'h06, 6'h0C, 6'h14, 6'h24,
+                               6'h3C};
+    logic [31:0] value;
+    logic [31:0] data[3] = '{32'h0, 32'hFFFFFFFF, random32()};
+    logic ignored;
+    int sent;
+
+    wait_quiet();
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    reg_write(ADDR_UPDATES, random32());
+    reg_expect(ADDR_UPDATES, 32'h0, "UPDATES after a clear");
+    reg_write(ADDR_ERROR, random32());
+    reserved_count = 0;
+
+    // A known stream in each format
+    sent = 0;
+    foreach (formats[f]) begin
+      for (int code = 4; code < 8; code++)
+        void'(send(3'(code), formats[f], 2'(random_below(ACCS)), 3'(random_below(8)), random128(),
+                   (16*COLS)'(random128())));
+      for (int k = 0; k < 48; k++)
+        case (random_below(6))
+          0: begin
+            void'(send_update(CMD_SET, formats[f], random_below(ACCS), 1, random_below(2)));
+            sent++;
+          end
+          1, 2: begin
+            void'(send_update(CMD_UPDATE, formats[f], random_below(ACCS), 1, random_below(2)));
+            sent++;
+          end
+          3: void'(send(CMD_READ_ROW, formats[f], 2'(random_below(ACCS)), 3'(random_below(ROWS)), random128(),
+                        (16*COLS)'(random128()), random_below(2)));
+          4: void'(send(CMD_READ_COL, formats[f], 2'(random_below(ACCS)), 3'(random_below(8)),
+                        random128(), (16*COLS)'(random128()), random_below(2)));
+          default: void'(send_reserved(random_below(2)));
+        endcase
+      wait_quiet();
+      reg_read(ADDR_UPDATES, value);
+      if (value !== 32'(sent))
+        fail($sformatf("UPDATES reads %h after %0d UPDATE and SET operations up to format %0d", value, sent,
+                       formats[f]));
+      reg_expect(ADDR_ID, ID_VALUE, "ID between the formats");
+    end
+    reg_expect(ADDR_ERROR, error_value(reserved_count), "ERROR after the counted stream");
+    note($sformatf("UPDATES counted %0d operations among %0d reserved ones and the reads", sent, reserved_count));
+
+    // Neither a write elsewhere nor a read of a neighbouring address touches the count
+    foreach (others[k])
+      reg_write(others[k], random32());
+    reserved_count = 0;
+    reg_expect(ADDR_UPDATES, 32'(sent), "UPDATES after writes to other addresses");
+    reg_expect(ADDR_ID, ID_VALUE, "ID while UPDATES is not 0");
+    foreach (others[k])
+      if (int'(others[k]) >= FIRST_UNUSED_ADDR)
+        reg_expect(others[k], 32'h0, "unused address while UPDATES is not 0");
+
+    // A read while updates issue in every cycle returns a count between its own edges
+    for (int k = 0; k < 300; k++)
+      void'(send_update(CMD_UPDATE, formats[k % 4], k % 3));
+    wait_clk(40);
+    for (int k = 0; k < 3; k++) begin
+      reg_read(ADDR_UPDATES, value);
+      if (value - 32'(sent) == 0 || value - 32'(sent) >= 300)
+        fail($sformatf("UPDATES reads %h while updates issue", value));
+    end
+    wait_quiet();
+    sent += 300;
+    reg_expect(ADDR_UPDATES, 32'(sent), "UPDATES after updates in every cycle");
+
+    // A BIST run issues nothing to the grid
+    tap_step(1'b0, 1'b0, ignored);
+    bist_start();
+    bist_finish("run while UPDATES counts");
+    reg_expect(ADDR_UPDATES, 32'(sent), "UPDATES after a BIST run");
+
+    // Any data clears
+    foreach (data[k]) begin
+      repeat (k + 1) void'(send_update(CMD_SET, 2'(random_below(4)), random_below(ACCS)));
+      wait_quiet();
+      reg_write(ADDR_UPDATES, data[k]);
+      reg_expect(ADDR_UPDATES, 32'h0, $sformatf("UPDATES after a write of %h", data[k]));
+    end
+    for (int a = 0; a < ACCS; a++)
+      send_read_all(a);
+    wait_quiet();
+    reg_expect(ADDR_UPDATES, 32'h0, "UPDATES after reads alone");
+  endtask
+
+  // A clear and an update in neighbouring clk cycles. The counter registers
+  // the issue strobe, so its clear must pass a register too, or it would act
+  // one cycle early against the issue. The ports do not show in which clk
+  // cycle a write is performed, so we find it with ERROR first. A reserved
+  // operation is dropped from the link input register in the cycle after the
+  // edge that accepts it, and a drop in the cycle of a clear is counted. An
+  // UPDATE accepted at the same edge into the idle unit issues one cycle
+  // later. With the port idle at the nominal clocks, a write is performed a
+  // fixed number of clk edges after its request, and each trial checks that
+  // its acknowledge keeps the same delay. No name inside the unit is used, so
+  // the test also runs on the netlists.
+  longint clear_ack_delay = -1;
+
+  task automatic clear_trial(input logic [5:0] addr, input int delay, input bit stream, output int tag,
+                             output longint request_edge);
+    longint ack_delay;
+    repeat (4) @(negedge reg_clk);
+    fork
+      reg_write(addr, random32());
+      begin
+        wait (reg_req === 1'b1);
+        request_edge = clk_edge;
+        repeat (delay) @(negedge clk);
+        if (addr == ADDR_ERROR)
+          tag = send_reserved();
+        else begin
+          tag = send_update(random_below(2) == 0 ? CMD_SET : CMD_UPDATE, 2'(random_below(4)), 0);
+          if (stream)
+            for (int k = 1; k < 24; k++)
+              void'(send_update(CMD_UPDATE, 2'(random_below(4)), k % 3));
+        end
+        wait_link_idle();
+      end
+    join
+    wait_quiet();
+    ack_delay = reg_ack_rise_edge - request_edge;
+    if (clear_ack_delay < 0)
+      clear_ack_delay = ack_delay;
+    else if (ack_delay != clear_ack_delay)
+      fail($sformatf("reg_ack rose %0d clk edges after the request, %0d in the first trial, so the write cycle may have moved",
+                     ack_delay, clear_ack_delay));
+  endtask
+
+  task automatic test_updates_clear();
+    logic [31:0] value;
+    logic [31:0] start_value;
+    logic [31:0] expected_value;
+    longint request_edge;
+    longint write_edge;
+    longint offset;
+    int tag;
+    int error_threshold;
+    bit met;
+    bit missed;
+
+    @(negedge clk);
+    clk_period = nominal_clk_period;
+    set_all(FMT_INT8);
+    clear_ack_delay = -1;
+
+    // The write cycle, from a reserved operation at each offset
+    error_threshold = -1;
+    for (int delay = 0; delay < 16; delay++) begin
+      clear_trial(ADDR_ERROR, delay, 1'b0, tag, request_edge);
+      reg_read(ADDR_ERROR, value);
+      offset = accept_edge_of[tag] - request_edge;
+      if (value !== 32'h0 && value !== 32'h80000001)
+        fail($sformatf("ERROR reads %h after a clear and one reserved operation", value));
+      else if (value === 32'h80000001 && error_threshold < 0)
+        error_threshold = int'(offset);
+      else if (value === 32'h0 && error_threshold >= 0)
+        fail("a reserved operation after the counted one was lost by the clear");
+    end
+    reserved_count = 1;
+    if (error_threshold < 0) begin
+      fail("no reserved operation was counted after the clear, so the write cycle is not known");
+      return;
+    end
+    write_edge = error_threshold + 1;
+    note($sformatf("a write is performed in the clk cycle that ends %0d edges after its request", write_edge));
+
+    // One update at each offset, against the model's count
+    met = 1'b0;
+    missed = 1'b0;
+    for (int delay = 0; delay < 16; delay++) begin
+      updates_bounds(clk_edge, clk_edge);
+      start_value = updates_low;
+      clear_trial(ADDR_UPDATES, delay, 1'b0, tag, request_edge);
+      offset = issue_edge_of[tag] - request_edge;
+      expected_value = updates_replay(start_value, request_edge, request_edge + write_edge, clk_edge);
+      reg_read(ADDR_UPDATES, value);
+      if (value !== expected_value)
+        fail($sformatf("UPDATES reads %h with the update issued %0d edges after the request and the clear %0d, the model gives %h",
+                       value, offset, write_edge, expected_value));
+      if (offset == write_edge) begin
+        met = 1'b1;
+        if (expected_value !== 32'h1)
+          fail($sformatf("model gives %h for an update in the cycle of the clear", expected_value));
+      end
+      if (offset == write_edge - 1) begin
+        missed = 1'b1;
+        if (expected_value !== 32'h0)
+          fail($sformatf("model gives %h for an update in the cycle before the clear", expected_value));
+      end
+    end
+    if (!met || !missed)
+      fail("the sweep put no update in the cycle of the clear or in the cycle before it");
+
+    // A clear in the middle of updates that issue in every cycle
+    for (int delay = 0; delay < 12; delay += 3) begin
+      updates_bounds(clk_edge, clk_edge);
+      start_value = updates_low;
+      clear_trial(ADDR_UPDATES, delay, 1'b1, tag, request_edge);
+      expected_value = updates_replay(start_value, request_edge, request_edge + write_edge, clk_edge);
+      reg_read(ADDR_UPDATES, value);
+      if (value !== expected_value)
+        fail($sformatf("UPDATES reads %h after a clear in a stream that began %0d edges after the request, the model gives %h",
+                       value, issue_edge_of[tag] - request_edge, expected_value));
+    end
+  endtask
+
+  // Resets alone in mid-traffic, each followed by an access in the first reg_clk cycle after it
+  task automatic test_updates_reset_main();
+    logic [31:0] value;
+    int accepted;
+
+    for (int trial = 0; trial < 4; trial++) begin
+      traffic_on = 1'b1;
+      fork
+        background_traffic();
+        begin
+          wait_clk(60 + 23 * trial);
+          reg_read(ADDR_UPDATES, value);
+          main_reset_assert();
+          withdraw_link();
+          if (trial % 2 == 0) begin
+            wait_clk(3 + trial);
+            main_reset_release();
+            reg_read(ADDR_UPDATES, value);
+          end else
+            fork
+              reg_read(ADDR_UPDATES, value);
+              begin
+                wait_clk(12);
+                main_reset_release();
+              end
+            join
+          if (value !== 32'h0)
+            fail($sformatf("UPDATES reads %h in the first access after rst_n, requested %s it", value,
+                           trial % 2 ? "during" : "after"));
+        end
+      join
+      wait_ready(12, "rst_n in mid-traffic");
+      accepted = updates_accepted;
+      restore_accumulators();
+      reg_read(ADDR_UPDATES, value);
+      if (value !== 32'(updates_accepted - accepted))
+        fail($sformatf("UPDATES reads %h after %0d SETs that followed rst_n", value, updates_accepted - accepted));
+    end
+  endtask
+
+  task automatic test_updates_reset_reg();
+    logic [31:0] value;
+    logic [31:0] count;
+
+    for (int trial = 0; trial < 3; trial++) begin
+      traffic_on = 1'b1;
+      fork
+        background_traffic();
+        begin
+          wait_clk(80 + 31 * trial);
+          reg_read(ADDR_UPDATES, value);
+
+          // Cut a read of UPDATES short, then hold the reset while the link empties
+          @(negedge reg_clk);
+          reg_req = 1'b1;
+          reg_we = 1'b0;
+          reg_addr = ADDR_UPDATES;
+          repeat (trial + 1) @(negedge reg_clk);
+          #1.0;
+          reg_rst_n = 1'b0;
+          @(negedge reg_clk);
+          reg_req = 1'b0;
+          withdraw_link();
+          wait_quiet();
+          updates_bounds(clk_edge, clk_edge);
+          count = updates_low;
+          if (count == 32'h0)
+            fail("no update was counted before reg_rst_n");
+          @(negedge reg_clk);
+          reg_rst_n = 1'b1;
+          reg_access(1'b0, ADDR_UPDATES, '0, value, 0, 1'b1);
+          if (value !== count)
+            fail($sformatf("UPDATES reads %h in the first access after reg_rst_n, expected %h", value, count));
+        end
+      join
+    end
+    wait_quiet();
+  endtask
+
+  task automatic test_updates_reset_tap();
+    logic [31:0] value;
+    logic [31:0] count;
+
+    for (int trial = 0; trial < 3; trial++) begin
+      traffic_on = 1'b1;
+      fork
+        background_traffic();
+        begin
+          wait_clk(70 + 29 * trial);
+          @(negedge tck);
+          #3.0;
+          trst_n = 1'b0;
+          reg_read(ADDR_UPDATES, value);
+          withdraw_link();
+          wait_quiet();
+          updates_bounds(clk_edge, clk_edge);
+          count = updates_low;
+          if (count == 32'h0)
+            fail("no update was counted before trst_n");
+          @(negedge tck);
+          trst_n = 1'b1;
+          tms = 1'b1;
+          reg_read(ADDR_UPDATES, value);
+          if (value !== count)
+            fail($sformatf("UPDATES reads %h in the first access after trst_n, expected %h", value, count));
+          repeat (5) @(negedge tck);
+        end
+      join
+    end
+    wait_quiet();
+  endtask
+
+  // Wrap-around from a start value loaded into the counter. No port can load
+  // it, so this test names the counter's register inside the unit and runs
+  // only in the bench built with UPDATES_PRESET, which never sees a netlist.
+`ifdef UPDATES_PRESET
+  logic [31:0] preset_value;
+
+  task automatic preset_updates(input logic [31:0] value);
+    wait_quiet();
+    preset_value = value;
+    @(negedge clk);
+    force dut.u_updates.count_q = preset_value;
+    @(negedge clk);
+    release dut.u_updates.count_q;
+    updates_set_origin(clk_edge, clk_edge, value);
+  endtask
+`endif
+
+  task automatic test_updates_wrap();
+`ifdef UPDATES_PRESET
+    logic [31:0] starts[8] = '{32'hFFFFFFF0, 32'hFFFFFFFF, 32'h7FFFFFF8, 32'h0000FFFC, 32'h00FFFFF6, 32'hAAAAAAAA,
+                               32'h55555555, 32'hFFFEFFFB};
+    logic [31:0] value;
+
+    set_all(FMT_INT8);
+    foreach (starts[k]) begin
+      preset_updates(starts[k]);
+      reg_expect(ADDR_UPDATES, starts[k], "UPDATES after the preset");
+      for (int n = 0; n < 20; n++)
+        void'(send_update(n % 7 == 0 ? CMD_SET : CMD_UPDATE, 2'(random_below(4)), n % 3));
+      void'(send_read_row(3, random_below(ROWS)));
+      void'(send_reserved());
+      wait_quiet();
+      reg_read(ADDR_UPDATES, value);
+      if (value !== starts[k] + 32'd20)
+        fail($sformatf("UPDATES reads %h after 20 updates from %h", value, starts[k]));
+    end
+
+    // A clear just after the count wrapped
+    preset_updates(32'hFFFFFFFD);
+    repeat (5) void'(send_update(CMD_UPDATE, FMT_INT8, 0));
+    wait_quiet();
+    reg_expect(ADDR_UPDATES, 32'h2, "UPDATES after the wrap");
+    reg_write(ADDR_UPDATES, 32'hFFFFFFFF);
+    reg_expect(ADDR_UPDATES, 32'h0, "UPDATES cleared after the wrap");
+`else
+    fail("test updates_wrap needs the bench built with UPDATES_PRESET");
+`endif
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_stream(FMT_INT8, FMT_INT8, 4096, "int8_updates_per_cycle");
@@ -1276,6 +1677,12 @@
       "arith": test_arith();
       "bist_fault": test_bist_fault();
       "scan_mode": test_scan_mode();
+      "updates": test_updates();
+      "updates_clear": test_updates_clear();
+      "updates_reset_main": test_updates_reset_main();
+      "updates_reset_reg": test_updates_reset_reg();
+      "updates_reset_tap": test_updates_reset_tap();
+      "updates_wrap": test_updates_wrap();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
diff -ruN a/tb/mxu_tb_updates_pkg.sv b/tb/mxu_tb_updates_pkg.sv
--- a/tb/mxu_tb_updates_pkg.sv
+++ b/tb/mxu_tb_updates_pkg.sv
@@ -0,0 +1,85 @@
+// Count model of the UPDATES register for the testbench of mxu_top
+package mxu_tb_updates_pkg;
+
+  // Every UPDATE and SET counts at its issue edge. The origin is the last
+  // clear or main reset, with the value it left, and is known to within the
+  // edges of its access. A read is checked against the counts that the edges
+  // of its own access allow, which are exact in an idle unit. The methods are
+  // static so that the bench's compiler keeps them out of line, as for the
+  // stimulus.
+  class mxu_tb_updates;
+
+    static longint issues[$];
+    static logic [31:0] origin = '0;
+    static longint origin_first = 0;
+    static longint origin_last = 0;
+    static logic [31:0] low = '0;
+    static logic [31:0] high = '0;
+
+    static function automatic void issued(input longint edge_index);
+      issues.push_back(edge_index);
+    endfunction
+
+    static function automatic void set_origin(input longint first, input longint last, input logic [31:0] value);
+      origin = value;
+      origin_first = first;
+      origin_last = last;
+      while (issues.size() > 0 && issues[0] < first)
+        void'(issues.pop_front());
+    endfunction
+
+    // Lowest and highest count that a read between edges first and last can return
+    static function automatic void bounds(input longint first, input longint last);
+      low = origin;
+      high = origin;
+      foreach (issues[k]) begin
+        if (issues[k] >= origin_last && issues[k] < first)
+          low = mxu_ref_pkg::updates_step(low, 1'b0, 1'b1);
+        if (issues[k] >= origin_first && issues[k] <= last)
+          high = mxu_ref_pkg::updates_step(high, 1'b0, 1'b1);
+      end
+    endfunction
+
+    // Count after a clear whose cycle ends at edge clear_edge, stepped cycle
+    // by cycle from edge start, where the count was value, up to edge stop
+    static function automatic logic [31:0] replay(input logic [31:0] value, input longint start,
+                                                  input longint clear_edge, input longint stop);
+      logic [31:0] count;
+      int position;
+      bit issue;
+      count = value;
+      position = 0;
+      while (position < issues.size() && issues[position] <= start)
+        position++;
+      for (longint edge_index = start + 1; edge_index <= stop; edge_index++) begin
+        issue = position < issues.size() && issues[position] == edge_index;
+        if (issue)
+          position++;
+        count = mxu_ref_pkg::updates_step(count, edge_index == clear_edge, issue);
+      end
+      return count;
+    endfunction
+
+    // A write sets the origin, and a read is checked. Returns what is wrong, or nothing.
+    static function automatic string access(input logic write, input logic [31:0] rdata, input longint request_edge,
+                                            input longint ack_edge);
+      if (write) begin
+        set_origin(request_edge + 1, ack_edge, '0);
+        return "";
+      end
+      bounds(request_edge, ack_edge);
+      if (!$isunknown(rdata) && rdata - low <= high - low)
+        return "";
+      if (low == high)
+        return $sformatf("UPDATES reads %h, expected %h", rdata, low);
+      return $sformatf("UPDATES reads %h, expected %h to %h", rdata, low, high);
+    endfunction
+
+    static function automatic void main_reset(input longint edge_index);
+      issues.delete();
+      set_origin(edge_index, edge_index, '0);
+    endfunction
+
+  endclass
+
+endpackage
diff -ruN a/tests/model_selftest.sv b/tests/model_selftest.sv
--- a/tests/model_selftest.sv
+++ b/tests/model_selftest.sv
@@ -3,6 +3,17 @@
 
   import mxu_ref_pkg::*;
 
+  int register_cases = 0;
+
+  function automatic int register_case(input logic [31:0] result, input logic [31:0] expected,
+                                       input string what);
+    register_cases++;
+    if (result === expected)
+      return 0;
+    $display("register case %s gives %08h, expected %08h", what, result, expected);
+    return 1;
+  endfunction
+
   initial begin
     string path;
     string line;
@@ -89,12 +100,30 @@
     end
     $fclose(file);
 
+    // ID and UPDATES
+    failures += register_case(identity(4), 32'h4D580114, "ID with COLS 4");
+    failures += register_case(identity(3), 32'h4D580113, "ID with COLS 3");
+    for (int cmd = 0; cmd < 8; cmd++)
+      failures += register_case(32'(counted(3'(cmd))), 32'(cmd < 2), $sformatf("command %0d counted", cmd));
+    failures += register_case(updates_step(32'd0, 1'b0, 1'b0), 32'd0, "no issue");
+    failures += register_case(updates_step(32'd41, 1'b0, 1'b1), 32'd42, "one issue");
+    failures += register_case(updates_step(32'hFFFFFFFE, 1'b0, 1'b1), 32'hFFFFFFFF, "up to the top");
+    failures += register_case(updates_step(32'hFFFFFFFF, 1'b0, 1'b0), 32'hFFFFFFFF, "held at the top");
+    failures += register_case(updates_step(32'hFFFFFFFF, 1'b0, 1'b1), 32'd0, "wrap");
+    failures += register_case(updates_step(32'h7FFFFFFF, 1'b0, 1'b1), 32'h80000000, "carry into bit 31");
+    failures += register_case(updates_step(32'd41, 1'b1, 1'b0), 32'd0, "clear");
+    failures += register_case(updates_step(32'd41, 1'b1, 1'b1), 32'd1, "clear in the cycle of an issue");
+    failures += register_case(updates_step(updates_step(32'd41, 1'b0, 1'b1), 1'b1, 1'b0), 32'd0,
+                              "issue in the cycle before a clear");
+    failures += register_case(updates_step(updates_step(32'd41, 1'b1, 1'b0), 1'b0, 1'b1), 32'd1,
+                              "issue in the cycle after a clear");
+
     if (cases == 0)
       $display("MODEL FAIL: no cases in %s", path);
     else if (failures != 0)
-      $display("MODEL FAIL: %0d of %0d cases", failures, cases);
+      $display("MODEL FAIL: %0d of %0d cases", failures, cases + register_cases);
     else
-      $display("MODEL PASS: %0d cases", cases);
+      $display("MODEL PASS: %0d cell cases, %0d register cases", cases, register_cases);
     if (cases == 0 || failures != 0)
       $fatal(1);
     $finish;
