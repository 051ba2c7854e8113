// One 16-point radix-2^2 single-path delay feedback FFT lane, forward or inverse.
module mfnr_fft_lane #(
  parameter bit SPLIT = 1'b1  // the split order can be requested
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_inverse,
  input  logic        in_split,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic [3:0]  out_index,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        busy
);

  // BLOCK START
  // Flags are sampled with the first sample of a block and travel with the
  // data (bit 0 inverse, bit 1 split order). Without SPLIT only the inverse
  // flag travels, and in_split is not used.
  localparam int FLAGS = SPLIT ? 2 : 1;

  logic [3:0]       count;
  logic [FLAGS-1:0] block_flags;
  logic [FLAGS-1:0] flags;
  logic [FLAGS-1:0] start_flags;

  if (SPLIT) begin : g_split
    assign start_flags = {in_split, in_inverse};
  end else begin : g_no_split
    assign start_flags = in_inverse;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && count == 4'd0) begin
      block_flags <= start_flags;
    end
  end

  assign flags = (count == 4'd0) ? start_flags : block_flags;

  // INPUT REGISTER
  // The inverse transform conjugates its input here and its output in the
  // reorder stage.
  logic               source_valid;
  logic [FLAGS-1:0]   source_flags;
  logic signed [15:0] source_re;
  logic signed [16:0] source_im;

  always_ff @(posedge clk) begin
    source_re    <= in_re;
    source_im    <= flags[0] ? -17'(signed'(in_im)) : 17'(signed'(in_im));
    source_flags <= flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
    end else begin
      source_valid <= in_valid;
    end
  end

  // STAGE 1, SPAN 8
  logic               first_valid;
  logic [FLAGS-1:0]   first_flags;
  logic signed [16:0] first_re;
  logic signed [16:0] first_im;
  logic               first_busy;

  mfnr_fft_stage #(
    .SPAN   (8),
    .WIDTH  (17),
    .ROUND  (1'b1),
    .ROTATE (1'b0),
    .FLAGS  (FLAGS)
  ) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (source_valid),
    .in_flags  (source_flags),
    .in_re     (17'(source_re)),
    .in_im     (source_im),
    .out_valid (first_valid),
    .out_flags (first_flags),
    .out_re    (first_re),
    .out_im    (first_im),
    .busy      (first_busy)
  );

  // STAGE 2, SPAN 4
  logic               second_valid;
  logic [FLAGS-1:0]   second_flags;
  logic signed [17:0] second_re;
  logic signed [17:0] second_im;
  logic               second_busy;

  mfnr_fft_stage #(
    .SPAN   (4),
    .WIDTH  (17),
    .ROUND  (1'b0),
    .ROTATE (1'b1),
    .FLAGS  (FLAGS)
  ) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (first_valid),
    .in_flags  (first_flags),
    .in_re     (first_re),
    .in_im     (first_im),
    .out_valid (second_valid),
    .out_flags (second_flags),
    .out_re    (second_re),
    .out_im    (second_im),
    .busy      (second_busy)
  );

  // TWIDDLE
  logic               twiddle_valid;
  logic [FLAGS-1:0]   twiddle_flags;
  logic signed [17:0] twiddle_re;
  logic signed [17:0] twiddle_im;
  logic               twiddle_busy;

  mfnr_fft_twiddle #(
    .FLAGS (FLAGS)
  ) u_twiddle (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (second_valid),
    .in_flags  (second_flags),
    .in_re     (second_re),
    .in_im     (second_im),
    .out_valid (twiddle_valid),
    .out_flags (twiddle_flags),
    .out_re    (twiddle_re),
    .out_im    (twiddle_im),
    .busy      (twiddle_busy)
  );

  // STAGE 3, SPAN 2
  logic               third_valid;
  logic [FLAGS-1:0]   third_flags;
  logic signed [17:0] third_re;
  logic signed [17:0] third_im;
  logic               third_busy;

  mfnr_fft_stage #(
    .SPAN   (2),
    .WIDTH  (18),
    .ROUND  (1'b1),
    .ROTATE (1'b0),
    .FLAGS  (FLAGS)
  ) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (twiddle_valid),
    .in_flags  (twiddle_flags),
    .in_re     (twiddle_re),
    .in_im     (twiddle_im),
    .out_valid (third_valid),
    .out_flags (third_flags),
    .out_re    (third_re),
    .out_im    (third_im),
    .busy      (third_busy)
  );

  // STAGE 4, SPAN 1
  logic               fourth_valid;
  logic [FLAGS-1:0]   fourth_flags;
  logic signed [18:0] fourth_re;
  logic signed [18:0] fourth_im;
  logic               fourth_busy;

  mfnr_fft_stage #(
    .SPAN   (1),
    .WIDTH  (18),
    .ROUND  (1'b0),
    .ROTATE (1'b1),
    .FLAGS  (FLAGS)
  ) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (third_valid),
    .in_flags  (third_flags),
    .in_re     (third_re),
    .in_im     (third_im),
    .out_valid (fourth_valid),
    .out_flags (fourth_flags),
    .out_re    (fourth_re),
    .out_im    (fourth_im),
    .busy      (fourth_busy)
  );

  // REORDER
  logic       reorder_busy;
  logic [1:0] reorder_flags;

  assign reorder_flags = 2'(fourth_flags);

  mfnr_fft_reorder u_reorder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fourth_valid),
    .in_flags  (reorder_flags),
    .in_re     (fourth_re),
    .in_im     (fourth_im),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im),
    .busy      (reorder_busy)
  );

  assign busy = source_valid | first_busy | second_busy | twiddle_busy | third_busy | fourth_busy | reorder_busy;

endmodule
