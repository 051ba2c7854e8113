// Unit testbench of the row-pair split against vectors from the reference model.
module mfnr_split_tb;

  localparam int DEPTH = 1 << 18;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic        out_valid;
  logic [3:0]  out_bin;
  logic [63:0] out_word;

  mfnr_split u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_bin   (out_bin),
    .out_word  (out_word)
  );

  always #5 clk = ~clk;

  // VECTORS
  // Stimulus: 000, valid, re, im. Expected: 000, valid, bin, word.
  logic [35:0] stimulus [DEPTH];
  logic [71:0] expected [DEPTH];
  string       folder;
  int          cycles;
  int          errors = 0;
  int          outputs = 0;

  initial begin
    if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +dir=FOLDER +cycles=N");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    // RESET
    rst_n    = 1'b0;
    in_valid = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // DRIVE AND CHECK
    for (int t = 0; t < cycles; t++) begin
      logic [71:0] want;
      logic [71:0] seen;
      @(negedge clk);
      in_valid = stimulus[t][32];
      in_re    = stimulus[t][31:16];
      in_im    = stimulus[t][15:0];
      want     = expected[t];
      seen     = out_valid ? {3'b000, out_valid, out_bin, out_word} : 72'h0;
      outputs += int'(out_valid);
      if (seen != want) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: got %h, expected %h", t, seen, want);
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d cycles", errors, cycles);
    end
    $display("PASS: %0d cycles, %0d words", cycles, outputs);
    $finish;
  end

endmodule
