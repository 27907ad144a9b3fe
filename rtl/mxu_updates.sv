// The update counter counts UPDATE and SET operations by the issue stage's
// registered strobe. A clear written to UPDATES passes one register as well,
// so that the clear and an update meet in the counter exactly as they met at
// issue. The read stage follows the register read multiplexer: it returns the
// count at UPDATES and sets the release field of ID, and passes every other
// read through.
module mxu_updates (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_valid,
  input  logic        access,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [31:0] read_in,
  output logic [31:0] read_out
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_UPDATES = 6'h04;
  localparam int RELEASE_BIT = 4;

  logic        clear;
  logic        clear_q;
  logic [31:0] count_q;
  logic        read;

  // Counter
  assign clear = access && access_write && access_address == ADDRESS_UPDATES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      count_q <= 32'd0;
    end else begin
      clear_q <= clear;
      if (clear_q) begin
        count_q <= 32'(update_valid);
      end else if (update_valid) begin
        count_q <= count_q + 32'd1;
      end
    end
  end

  // Read stage
  assign read = access && !access_write;

  always_comb begin
    read_out = read_in;
    if (read && access_address == ADDRESS_UPDATES) begin
      read_out = count_q;
    end else if (read && access_address == ADDRESS_ID) begin
      read_out[RELEASE_BIT] = 1'b1;
    end
  end

endmodule
