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
