// Simulation model of the fakeregfile_64x64 macro, from its LEF and Liberty views
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Stuck bit for the BIST tests, +sram_fault=M:W:B[:V]
  bit         fault_on = 1'b0;
  logic [5:0] fault_word = '0;
  logic [5:0] fault_bit = '0;
  logic       fault_value = 1'b0;

  // The queue's wrappers are u_queue_ram_0 to u_queue_ram_2, so the model
  // takes its number from its own path. Any other instance ignores the option.
  initial begin : fault_option
    string option;
    string path;
    int    macro;
    int    word;
    int    bit_index;
    int    value;
    int    fields;
    int    own;

    if ($value$plusargs("sram_fault=%s", option)) begin
      // Some simulators return -1 where the text ends before the format
      value = 1;
      fields = 1;
      foreach (option[k])
        if (option[k] == ":")
          fields++;
        else if (option[k] < "0" || option[k] > "9")
          fields = 0;
      if (fields == 3)
        fields = $sscanf(option, "%d:%d:%d", macro, word, bit_index);
      else if (fields == 4)
        fields = $sscanf(option, "%d:%d:%d:%d", macro, word, bit_index, value);
      else
        fields = 0;
      if (fields < 3 || word < 0 || word > 63 || bit_index < 0 || bit_index > 63 || value < 0 || value > 1)
        $fatal(1, "+sram_fault=%s: expected macro:word:bit[:value]", option);
      path = $sformatf("%m");
      own = -1;
      for (int k = 0; k + 10 < path.len(); k++)
        if (path.substr(k, k + 9) == "queue_ram_" && path[k + 10] >= "0" && path[k + 10] <= "9")
          own = path[k + 10] - "0";
      if (own == macro) begin
        fault_on = 1'b1;
        fault_word = 6'(word);
        fault_bit = 6'(bit_index);
        fault_value = 1'(value);
        $display("%m: bit %0d of word %0d stuck at %0d", bit_index, word, value);
      end
    end
  end

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the address written at the same edge returns the old word. The
  // unit never does this: the queue reads an entry at least one edge after its
  // write, and the BIST reads and writes an address at different edges.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (fault_on && raddr_in == fault_word) begin
        rdata_out[fault_bit] <= fault_value;
      end
    end
  end

endmodule
