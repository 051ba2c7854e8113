// Unit testbench of the FFT pipe against vectors from the reference model.
module mfnr_fft_pipe_tb;

  localparam int DEPTH = 1 << 18;

  // DUT
  logic             clk = 1'b0;
  logic             rst_n;
  logic [1:0]       in_valid;
  logic [1:0]       in_inverse;
  logic [1:0]       in_split;
  logic [1:0][15:0] in_re;
  logic [1:0][15:0] in_im;
  logic [1:0]       out_valid;
  logic [1:0][3:0]  out_index;
  logic [1:0][15:0] out_re;
  logic [1:0][15:0] out_im;

  mfnr_fft_pipe u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_inverse (in_inverse),
    .in_split   (in_split),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_valid  (out_valid),
    .out_index  (out_index),
    .out_re     (out_re),
    .out_im     (out_im)
  );

  always #5 clk = ~clk;

  // VECTORS
  // Stimulus per lane: valid, inverse, split, 0, re, im. Expected per lane:
  // 000, valid, index, re, im.
  logic [71:0] stimulus [DEPTH];
  logic [79:0] expected [DEPTH];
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
    in_valid = '0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // DRIVE AND CHECK
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int lane = 0; lane < 2; lane++) begin
        logic [35:0] drive;
        logic [39:0] want;
        logic [39:0] seen;
        drive            = stimulus[t][36*lane +: 36];
        in_valid[lane]   = drive[35];
        in_inverse[lane] = drive[34];
        in_split[lane]   = drive[33];
        in_re[lane]      = drive[31:16];
        in_im[lane]      = drive[15:0];
        want = expected[t][40*lane +: 40];
        seen = {3'b000, out_valid[lane], out_index[lane], out_re[lane], out_im[lane]};
        if (!want[36]) begin
          want = '0;
          seen = {3'b000, out_valid[lane], 36'h0};
        end
        outputs += int'(out_valid[lane]);
        if (seen != want) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d lane %0d: got %h, expected %h", t, lane, seen, want);
          end
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches in %0d cycles", errors, cycles);
    end
    $display("PASS: %0d cycles, %0d output samples", cycles, outputs);
    $finish;
  end

endmodule
