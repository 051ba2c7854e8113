// Unit testbench of the Wiener merge against vectors from the reference model.
module mfnr_merge_tb;

  import mfnr_pkg::*;

  localparam int DEPTH = 1 << 18;

  // DUT
  logic             clk = 1'b0;
  logic             rst_n;
  logic             q_load;
  logic [14:0]      dc;
  logic [1:0]       plane;
  mfnr_cfg_t        cfg;
  logic [1:0]       in_valid;
  logic [1:0]       in_ref;
  logic [1:0][15:0] a_re;
  logic [1:0][15:0] a_im;
  logic [1:0][15:0] r_re;
  logic [1:0][15:0] r_im;
  logic [1:0]       out_valid;
  logic [1:0][16:0] m_re;
  logic [1:0][16:0] m_im;

  mfnr_merge u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .q_load    (q_load),
    .dc        (dc),
    .plane     (plane),
    .cfg       (cfg),
    .in_valid  (in_valid),
    .in_ref    (in_ref),
    .a_re      (a_re),
    .a_im      (a_im),
    .r_re      (r_re),
    .r_im      (r_im),
    .out_valid (out_valid),
    .m_re      (m_re),
    .m_im      (m_im)
  );

  always #5 clk = ~clk;

  // VECTORS
  // Stimulus: lane 1 and lane 0 as 00, valid, ref, a_re, a_im, r_re, r_im,
  // then 00, q_load, plane, dc, shrink, scale, offset. The other planes get
  // the complements of scale and offset, so a wrong plane shows.
  // Expected per lane: 0, valid, m_re, m_im.
  logic [195:0] stimulus [DEPTH];
  logic [71:0]  expected [DEPTH];
  string        folder;
  int           cycles;
  int           errors = 0;
  int           outputs = 0;

  initial begin
    if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +dir=FOLDER +cycles=N");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);

    // RESET
    rst_n    = 1'b0;
    q_load   = 1'b0;
    in_valid = '0;
    cfg      = CFG_RESET;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // DRIVE AND CHECK
    for (int t = 0; t < cycles; t++) begin
      logic [57:0] control;
      @(negedge clk);
      control = stimulus[t][57:0];
      q_load     = control[57];
      plane      = control[56:55];
      dc         = control[54:40];
      cfg.shrink = control[39:32];
      for (int p = 0; p < 4; p++) begin
        cfg.noise_scale[p]  = (p == int'(plane)) ? control[31:16] : ~control[31:16];
        cfg.noise_offset[p] = (p == int'(plane)) ? control[15:0] : ~control[15:0];
      end
      for (int lane = 0; lane < 2; lane++) begin
        logic [67:0] drive;
        logic [35:0] want;
        logic [35:0] seen;
        drive          = stimulus[t][60 + 68*lane +: 68];
        in_valid[lane] = drive[65];
        in_ref[lane]   = drive[64];
        a_re[lane]     = drive[63:48];
        a_im[lane]     = drive[47:32];
        r_re[lane]     = drive[31:16];
        r_im[lane]     = drive[15:0];
        want = expected[t][36*lane +: 36];
        seen = out_valid[lane] ? {1'b0, out_valid[lane], m_re[lane], m_im[lane]} : 36'h0;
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
    $display("PASS: %0d cycles, %0d merged bins", cycles, outputs);
    $finish;
  end

endmodule
