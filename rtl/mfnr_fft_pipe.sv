// The FFT lanes of a pipe behind one clock gate.
module mfnr_fft_pipe
  import mfnr_pkg::*;
#(
  parameter bit SPLIT = 1'b1  // the split order can be requested
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0]       in_inverse,
  input  logic [LANES-1:0]       in_split,
  input  logic [LANES-1:0][15:0] in_re,
  input  logic [LANES-1:0][15:0] in_im,
  output logic [LANES-1:0]       out_valid,
  output logic [LANES-1:0][3:0]  out_index,
  output logic [LANES-1:0][15:0] out_re,
  output logic [LANES-1:0][15:0] out_im
);

  // CLOCK GATE
  logic             gclk;
  logic             enable;
  logic [LANES-1:0] lane_busy;

  assign enable = (|in_valid) | (|lane_busy) | !rst_n;

  mfnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mfnr_fft_lane #(
      .SPLIT (SPLIT)
    ) u_lane (
      .clk        (gclk),
      .rst_n      (rst_n),
      .in_valid   (in_valid[lane]),
      .in_inverse (in_inverse[lane]),
      .in_split   (in_split[lane]),
      .in_re      (in_re[lane]),
      .in_im      (in_im[lane]),
      .out_valid  (out_valid[lane]),
      .out_index  (out_index[lane]),
      .out_re     (out_re[lane]),
      .out_im     (out_im[lane]),
      .busy       (lane_busy[lane])
    );
  end

endmodule
