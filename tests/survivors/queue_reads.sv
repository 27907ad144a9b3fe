// Queue macro reads of the unit, against the words that a write of read commands would leave
module survivor_queue_reads (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         op_valid,
  input  logic [2:0]   op_cmd,
  input  logic [1:0]   op_fmt,
  input  logic [1:0]   op_acc,
  input  logic [2:0]   op_sel,
  input  logic [127:0] op_row,
  input  logic [63:0]  op_col,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         tms,
  input  logic         tdi,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [39:0]  scan_in,
  input  logic [5:0]   watched
);

  mxu_top dut (
    .clk, .rst_n, .reg_clk, .reg_rst_n, .tck, .trst_n, .op_valid, .op_ready(), .op_cmd, .op_fmt, .op_acc,
    .op_sel, .op_row, .op_col, .drain_valid(), .drain_beat(), .drain_data(), .reg_req, .reg_we, .reg_addr,
    .reg_wdata, .reg_ack(), .reg_rdata(), .tms, .tdi, .tdo(), .scan_en, .scan_mode, .scan_in, .scan_out()
  );

  // Functional use: scan held off, a main reset at the first edge
  logic       started = 1'b0;
  logic [5:0] watched_before;

  always_comb begin
    assume (!scan_en && !scan_mode);
    assume (watched == watched_before);
    if (!started)
      assume (!dut.main_rst_n);
  end

  // Queue state
  logic [6:0] occupancy;
  logic [5:0] span;
  logic [8:0] head_stored;
  logic [8:0] watched_stored;

  assign occupancy = dut.u_queue.count_q - 7'(dut.u_queue.popped_q);
  assign span = dut.u_queue.write_pointer_q - dut.u_queue.read_pointer_q;
  assign head_stored = dut.u_queue.stored[dut.u_queue.read_pointer_q];
  assign watched_stored = dut.u_queue.stored[watched];

  // Macro pins, alike in all three wrappers
  logic       macro_write;
  logic [5:0] macro_write_address;
  logic       macro_read;
  logic [5:0] macro_read_address;

  assign macro_write = dut.u_queue.u_queue_ram_0.macro_write_enable;
  assign macro_write_address = dut.u_queue.u_queue_ram_0.macro_write_address;
  assign macro_read = dut.u_queue.u_queue_ram_0.macro_read_enable;
  assign macro_read_address = dut.u_queue.u_queue_ram_0.macro_read_address;

  // The watched word is marked when a read command's data would be written
  // there, and unmarked by any write of the unit as it is
  logic command_write;
  logic marked = 1'b0;

`ifdef MARK_BIST_WRITES
  // Here it is marked instead when the BIST's write enable without its TEST
  // term (top draw 94) writes it and the BIST as written does not
  logic added_write_enable;

  always_ff @(posedge clk) begin
    if (dut.u_bist.abort)
      added_write_enable <= 1'b0;
    else
      added_write_enable <= dut.u_bist.write_now;
  end

  always_comb begin
    if (!started)
      assume (added_write_enable == dut.u_bist.write_enable_q);
  end

  assign command_write = !scan_mode && dut.bist_select && added_write_enable && !dut.u_bist.write_enable_q
                         && dut.bist_address == watched;
`else
  assign command_write = dut.link_write && dut.link_command[1] && !dut.bist_select
                         && dut.u_queue.write_pointer_q == watched;
`endif

  // Where the read data that the spine and the BIST take came from
  logic popped_before = 1'b0;
  logic update_read = 1'b0;
  logic spine_from_update = 1'b0;
  logic bist_read = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    watched_before <= watched;
    if (macro_write && macro_write_address == watched)
      marked <= 1'b0;
    else if (command_write)
      marked <= 1'b1;
    popped_before <= dut.u_queue.popped_q;
    update_read <= dut.u_queue.read_update && macro_read;
    spine_from_update <= update_read;
    bist_read <= dut.bist_select && macro_read;
  end

  // BIST states: IDLE 0, DRAIN 1, TEST 2, FLUSH 3
  logic bist_holds;

  assign bist_holds = dut.u_bist.state_q == 2'd2 || dut.u_bist.state_q == 2'd3;

  always_comb begin
    if (!started)
      unmarked_at_start: assert (!marked);
    if (started) begin
      // Queue bookkeeping
      popped_counted: assert (dut.u_queue.count_q >= 7'(dut.u_queue.popped_q));
      occupancy_bound: assert (occupancy <= 7'd63);
      pointer_span: assert (span == occupancy[5:0]);
      head_when_occupied: assert (dut.u_queue.head_valid_q == (occupancy != 7'd0));
      next_pointer: assert (dut.u_queue.read_next_q == dut.u_queue.read_pointer_q + 6'd1);
      if (dut.u_queue.head_valid_q)
        head_entry: assert (dut.u_queue.head_q == head_stored);

      // The link keeps room for what it holds and what it may accept, and the
      // queue never holds more than 63 entries, because the issue logic
      // never waits three cycles in a row
      if (dut.u_link.ready_q)
        room_when_ready: assert (occupancy + 7'(dut.u_link.write_q) <= 7'd63);
      if (dut.u_link.ready_q && occupancy + 7'(dut.u_link.write_q) == 7'd63)
        full_after_pause: assert (!dut.u_queue.popped_q);
      held_bound: assert (occupancy + 7'(dut.u_link.write_q) <= 7'd64);
      if (occupancy + 7'(dut.u_link.write_q) == 7'd64)
        full_after_two_pauses: assert (!dut.u_queue.popped_q && !popped_before);

      // Issue history
      if (dut.u_issue.recent_q != '0 || dut.u_issue.column_read_q)
        recent_issue: assert (dut.u_queue.popped_q);
      if (dut.u_issue.older_q != '0)
        older_issue: assert (popped_before);

      // The BIST holds the macros from TEST to the end of FLUSH, with the
      // link closed and the queue empty
      held_while_testing: assert (dut.u_bist.select_q == bist_holds
                                  && dut.u_bist.busy_q == (dut.u_bist.state_q != 2'd0));
      if (bist_holds)
        link_closed: assert (!dut.u_link.ready_q && !dut.u_link.write_q && occupancy == 7'd0);
      if (dut.u_bist.write_enable_q || dut.u_bist.read_enable_q)
        operations_in_test: assert (bist_holds && !(dut.u_bist.write_enable_q && dut.u_bist.read_enable_q));
      if (dut.u_bist.state_q == 2'd2 && dut.u_bist.element_q == 3'd0)
        first_element_writes: assert (!dut.u_bist.read_enable_q);

`ifdef MARK_BIST_WRITES
      // The added write comes only from DRAIN, FLUSH writing nothing
      if (dut.u_bist.state_q == 2'd3)
        flush_counters: assert (dut.u_bist.element_q == 3'd6 && !dut.u_bist.phase_q);
      if (added_write_enable && !dut.u_bist.write_enable_q)
        added_after_drain: assert (dut.u_bist.state_q == 2'd1 || dut.u_bist.state_q == 2'd0
                                   || (dut.u_bist.state_q == 2'd2 && dut.u_bist.element_q == 3'd0
                                       && dut.u_bist.address_q == 6'd0 && !dut.u_bist.phase_q));

      // A marked word holds no queued update
      if (marked && 7'(6'(watched - dut.u_queue.read_pointer_q)) < occupancy)
        marked_command: assert (watched_stored[8]);
`else
      // A marked word holds a read command's entry
      if (marked)
        marked_command: assert (watched_stored[8]);
`endif

      // A BIST run writes a marked word before its first read
      if (marked && bist_holds)
        marked_ahead: assert (dut.u_bist.state_q == 2'd2
                              && ((dut.u_bist.element_q == 3'd0 && dut.u_bist.address_q <= watched)
                                  || (dut.u_bist.write_enable_q && dut.u_bist.address_out_q == watched)));

      // No marked word is read
      unmarked_read: assert (!(macro_read && macro_read_address == watched && marked));

      // An update's own read feeds the spine, and the BIST's own read its comparators
      if (dut.u_queue.read_update)
        update_reads: assert (macro_read);
      if (dut.u_issue.update_valid_q)
        issue_data_read: assert (update_read);
      if (dut.spine_update_q)
        spine_data_read: assert (spine_from_update);
      if (dut.u_bist.compare_q)
        compare_data_read: assert (bist_read);
    end
  end

endmodule
