// Wiener merge of the lanes of alternate bins, with the tile's noise threshold.
module mfnr_merge
  import mfnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   q_load,
  input  logic [14:0]            dc,
  input  logic [1:0]             plane,
  input  mfnr_cfg_t              cfg,
  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0]       in_ref,
  input  logic [LANES-1:0][15:0] a_re,
  input  logic [LANES-1:0][15:0] a_im,
  input  logic [LANES-1:0][15:0] r_re,
  input  logic [LANES-1:0][15:0] r_im,
  output logic [LANES-1:0]       out_valid,
  output logic [LANES-1:0][16:0] m_re,
  output logic [LANES-1:0][16:0] m_im
);

  // CLOCK GATE
  logic             gclk;
  logic             enable;
  logic             noise_busy;
  logic [LANES-1:0] lane_busy;

  assign enable = q_load | noise_busy | (|in_valid) | (|lane_busy) | !rst_n;

  mfnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // NOISE THRESHOLD
  logic [27:0] q;

  mfnr_merge_noise u_noise (
    .clk    (gclk),
    .rst_n  (rst_n),
    .q_load (q_load),
    .dc     (dc),
    .scale  (cfg.noise_scale[plane]),
    .offset (cfg.noise_offset[plane]),
    .shrink (cfg.shrink),
    .q      (q),
    .busy   (noise_busy)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mfnr_merge_lane u_lane (
      .clk       (gclk),
      .rst_n     (rst_n),
      .q         (q),
      .in_valid  (in_valid[lane]),
      .in_ref    (in_ref[lane]),
      .a_re      (a_re[lane]),
      .a_im      (a_im[lane]),
      .r_re      (r_re[lane]),
      .r_im      (r_im[lane]),
      .out_valid (out_valid[lane]),
      .m_re      (m_re[lane]),
      .m_im      (m_im[lane]),
      .busy      (lane_busy[lane])
    );
  end

endmodule
