// Reference model against hand-worked cell cases
module model_selftest;

  import mxu_ref_pkg::*;

  int register_cases = 0;

  function automatic int register_case(input logic [31:0] result, input logic [31:0] expected,
                                       input string what);
    register_cases++;
    if (result === expected)
      return 0;
    $display("register case %s gives %08h, expected %08h", what, result, expected);
    return 1;
  endfunction

  initial begin
    string path;
    string line;
    string text;
    int file;
    int line_number;
    int fields;
    int cases;
    int failures;
    int words;
    int digits;
    bit space;
    bit malformed;
    logic [63:0] fmt;
    logic [63:0] acc;
    logic [63:0] x;
    logic [63:0] y;
    logic [63:0] set;
    logic [63:0] expected;
    logic [31:0] result;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/cell_cases.txt";

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL FAIL: cannot open %s", path);
      $fatal(1);
    end

    line_number = 0;
    cases = 0;
    failures = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;

      // Strip comment
      text = line;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "#") begin
          text = line.substr(0, i - 1);
          break;
        end
      end

      // Count words
      words = 0;
      space = 1'b1;
      malformed = 1'b0;
      digits = 0;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] inside {" ", "\t", "\r", "\n"}) begin
          space = 1'b1;
          digits = 0;
        end else begin
          if (space)
            words++;
          digits++;
          if (digits > 8 || !(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]}))
            malformed = 1'b1;
          space = 1'b0;
        end
      end
      if (words == 0)
        continue;

      cases++;
      fields = $sscanf(text, "%h %h %h %h %h %h", fmt, acc, x, y, set, expected);
      if (words != 6 || malformed || fields != 6 ||
          fmt[63:2] != '0 || acc[63:32] != '0 || x[63:16] != '0 || y[63:16] != '0 ||
          set[63:1] != '0 || expected[63:32] != '0) begin
        failures++;
        $display("%s:%0d: cannot read case", path, line_number);
        continue;
      end

      result = cell_update(acc[31:0], fmt[1:0], x[15:0], y[15:0], set[0]);
      if (result !== expected[31:0]) begin
        failures++;
        $display("%s:%0d: fmt %0d acc %08h x %04h y %04h set %0d gives %08h, expected %08h",
                 path, line_number, fmt, acc[31:0], x[15:0], y[15:0], set[0], result,
                 expected[31:0]);
      end
    end
    $fclose(file);

    // ID and UPDATES
    failures += register_case(identity(4), 32'h4D580114, "ID with COLS 4");
    failures += register_case(identity(3), 32'h4D580113, "ID with COLS 3");
    for (int cmd = 0; cmd < 8; cmd++)
      failures += register_case(32'(counted(3'(cmd))), 32'(cmd < 2), $sformatf("command %0d counted", cmd));
    failures += register_case(updates_step(32'd0, 1'b0, 1'b0), 32'd0, "no issue");
    failures += register_case(updates_step(32'd41, 1'b0, 1'b1), 32'd42, "one issue");
    failures += register_case(updates_step(32'hFFFFFFFE, 1'b0, 1'b1), 32'hFFFFFFFF, "up to the top");
    failures += register_case(updates_step(32'hFFFFFFFF, 1'b0, 1'b0), 32'hFFFFFFFF, "held at the top");
    failures += register_case(updates_step(32'hFFFFFFFF, 1'b0, 1'b1), 32'd0, "wrap");
    failures += register_case(updates_step(32'h7FFFFFFF, 1'b0, 1'b1), 32'h80000000, "carry into bit 31");
    failures += register_case(updates_step(32'd41, 1'b1, 1'b0), 32'd0, "clear");
    failures += register_case(updates_step(32'd41, 1'b1, 1'b1), 32'd1, "clear in the cycle of an issue");
    failures += register_case(updates_step(updates_step(32'd41, 1'b0, 1'b1), 1'b1, 1'b0), 32'd0,
                              "issue in the cycle before a clear");
    failures += register_case(updates_step(updates_step(32'd41, 1'b1, 1'b0), 1'b0, 1'b1), 32'd1,
                              "issue in the cycle after a clear");

    if (cases == 0)
      $display("MODEL FAIL: no cases in %s", path);
    else if (failures != 0)
      $display("MODEL FAIL: %0d of %0d cases", failures, cases + register_cases);
    else
      $display("MODEL PASS: %0d cell cases, %0d register cases", cases, register_cases);
    if (cases == 0 || failures != 0)
      $fatal(1);
    $finish;
  end

endmodule
