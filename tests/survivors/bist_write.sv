// The memory BIST controller as written and with the mutant, from the same
// inputs. A word at one free address is marked when the mutant writes it and
// the original does not, and unmarked when both write it.
module survivor_bist_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tap_rst_n,
  input  logic         request,
  input  logic         unit_idle,
  input  logic [191:0] read_data,
  input  logic [5:0]   watched
);

  logic       acknowledge [2];
  logic       busy [2];
  logic       done [2];
  logic [2:0] fail [2];
  logic       select [2];
  logic       write_enable [2];
  logic       read_enable [2];
  logic [5:0] address [2];
  logic       data [2];

  mxu_bist plain (
    .clk, .rst_n, .tap_rst_n, .request, .acknowledge(acknowledge[0]), .unit_idle, .read_data,
    .busy(busy[0]), .done(done[0]), .fail(fail[0]), .select(select[0]), .write_enable(write_enable[0]),
    .read_enable(read_enable[0]), .address(address[0]), .data(data[0])
  );

  mxu_bist_mutant mutated (
    .clk, .rst_n, .tap_rst_n, .request, .acknowledge(acknowledge[1]), .unit_idle, .read_data,
    .busy(busy[1]), .done(done[1]), .fail(fail[1]), .select(select[1]), .write_enable(write_enable[1]),
    .read_enable(read_enable[1]), .address(address[1]), .data(data[1])
  );

  // Macro writes, as the queue's select passes them
  logic       macro_write [2];
  logic [5:0] watched_before;
  logic       started = 1'b0;
  logic       marked = 1'b0;
  logic       done_before = 1'b0;

  always_comb begin
    if (started)
      assume (watched == watched_before);
  end

  assign macro_write[0] = select[0] && write_enable[0];
  assign macro_write[1] = select[1] && write_enable[1];

  always_ff @(posedge clk) begin
    started <= 1'b1;
    watched_before <= watched;
    done_before <= done[0];
    if (macro_write[0] && address[0] == watched)
      marked <= 1'b0;
    else if (macro_write[1] && address[1] == watched)
      marked <= 1'b1;
  end

  always_comb begin
    same_outputs: assert (acknowledge[0] == acknowledge[1] && busy[0] == busy[1] && done[0] == done[1]
                          && fail[0] == fail[1] && select[0] == select[1] && read_enable[0] == read_enable[1]
                          && address[0] == address[1] && data[0] == data[1]);
    // Both controllers step alike
    same_state: assert (plain.state_q == mutated.state_q && plain.element_q == mutated.element_q
                        && plain.address_q == mutated.address_q && plain.phase_q == mutated.phase_q
                        && plain.request_seen_q == mutated.request_seen_q && plain.request_sync == mutated.request_sync
                        && plain.u_sync_request.first_q == mutated.u_sync_request.first_q
                        && plain.expect_q == mutated.expect_q && plain.compare_q == mutated.compare_q
                        && plain.compare_expect_q == mutated.compare_expect_q);
    // The macros are held from TEST to the end of FLUSH
    held_while_testing: assert (plain.select_q == (plain.state_q == 2'd2 || plain.state_q == 2'd3)
                                && plain.busy_q == (plain.state_q != 2'd0));
    // FLUSH follows the last element, so it writes nothing
    if (plain.state_q == 2'd3)
      flush_counters: assert (plain.element_q == 3'd6 && !plain.phase_q);
    // A marked word lies ahead of the first March element's writes
    if (marked && select[0])
      marked_ahead: assert (plain.state_q == 2'd2 && ((plain.element_q == 3'd0 && plain.address_q <= watched)
                                                      || (write_enable[0] && address[0] == watched)));
    // The mutant only adds writes
    added_writes: assert (!macro_write[0] || macro_write[1]);
    // The BIST never reads a marked word, and a finished run leaves none
    unmarked_read: assert (!(select[0] && read_enable[0] && address[0] == watched && marked));
    unmarked_done: assert (!(done[0] && !done_before && marked));
  end

endmodule
