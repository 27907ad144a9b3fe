// The register port carries one access at a time from reg_clk to clk with a
// four-phase handshake. The reg_clk side captures the request into flops that
// hold still until the clk side has dropped its acknowledge, and the clk side
// performs the access once, outside a main reset, and keeps its acknowledge
// until the request falls. The clk side also echoes the request level, so
// that after a reg_clk reset no request is taken until both sides are idle.
module mxu_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_early_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  logic        request_q;
  logic        acknowledge_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [31:0] data_q;
  logic [31:0] read_data_q;
  logic        served_sync;
  logic        seen_sync;
  logic        seen_delay_q;
  logic        take;
  logic        request_pass;
  logic        request_sync;
  logic        access_q;
  logic        served_q;
  logic        seen_q;
  logic [31:0] hold_q;

  // Request side, reg_clk
  mxu_sync u_sync_served (
    .clk(reg_clk),
    .d(served_q),
    .q(served_sync)
  );

  mxu_sync u_sync_seen (
    .clk(reg_clk),
    .d(seen_q),
    .q(seen_sync)
  );

  // The acknowledge and the echo pass separate synchronizers, so a late
  // acknowledge can still arrive after the echo reads low. A take therefore
  // waits until the echo has read low for two cycles.
  always_ff @(posedge reg_clk) begin
    seen_delay_q <= seen_sync;
  end

  assign take = reg_rst_n && reg_req && !request_q && !acknowledge_q && !served_sync && !seen_sync && !seen_delay_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
      acknowledge_q <= 1'b0;
      read_data_q <= 32'd0;
    end else begin
      if (take) begin
        request_q <= 1'b1;
      end else if (served_sync) begin
        request_q <= 1'b0;
      end
      if (request_q && served_sync) begin
        acknowledge_q <= 1'b1;
        read_data_q <= hold_q;
      end else if (!reg_req) begin
        acknowledge_q <= 1'b0;
        read_data_q <= 32'd0;
      end
    end
  end

  // Capture, not reset
  always_ff @(posedge reg_clk) begin
    if (take) begin
      write_q <= reg_we;
      address_q <= reg_addr;
      data_q <= reg_wdata;
    end
  end

  assign reg_ack = acknowledge_q;
  assign reg_rdata = read_data_q;

  // Access side, clk, not cleared by the main reset

  // The request passes to clk gated by the early reg_clk reset, which falls
  // at once with reg_rst_n, so a request reaches clk only if the first
  // synchronizer flop took it before the fall. That flop is built to take
  // an input that changes at any moment; the second one lets it settle.
  assign request_pass = request_q && reg_early_rst_n;

  mxu_sync u_sync_request (
    .clk(clk),
    .d(request_pass),
    .q(request_sync)
  );

  // The access strobe is a register, so that the main reset and the wide
  // register enables stay off one path. A write whose strobe meets the first
  // edge of a main reset is acknowledged and then cleared by that reset.
  always_ff @(posedge clk) begin
    access_q <= request_sync && !served_q && !access_q && rst_n;
    seen_q <= request_sync;
    if (!request_sync) begin
      served_q <= 1'b0;
    end else if (access_q) begin
      served_q <= 1'b1;
    end
    if (access_q) begin
      hold_q <= write_q ? 32'd0 : read_data;
    end
  end

  assign access = access_q;

  assign access_write = write_q;
  assign access_address = address_q;
  assign access_data = data_q;

endmodule
