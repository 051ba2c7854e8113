// One lane of the Wiener merge of an alternate bin against its reference bin.
module mfnr_merge_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] q,
  input  logic        in_valid,
  input  logic        in_ref,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] r_re,
  input  logic [15:0] r_im,
  output logic        out_valid,
  output logic [16:0] m_re,
  output logic [16:0] m_im,
  output logic        busy
);

  // INPUT REGISTER
  logic               source_valid;
  logic               source_ref;
  logic signed [15:0] source_a_re;
  logic signed [15:0] source_a_im;
  logic signed [15:0] source_r_re;
  logic signed [15:0] source_r_im;

  always_ff @(posedge clk) begin
    source_ref  <= in_ref;
    source_a_re <= a_re;
    source_a_im <= a_im;
    source_r_re <= r_re;
    source_r_im <= r_im;
  end

  // DIFFERENCE
  // A reference bin is given D = 0, so it leaves as A + rnd(g 0, 12) = A.
  logic               diff_valid;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [15:0] diff_a_re;
  logic signed [15:0] diff_a_im;

  always_ff @(posedge clk) begin
    diff_re   <= source_ref ? 17'sd0 : 17'(source_r_re) - 17'(source_a_re);
    diff_im   <= source_ref ? 17'sd0 : 17'(source_r_im) - 17'(source_a_im);
    diff_a_re <= source_a_re;
    diff_a_im <= source_a_im;
  end

  // POWER
  localparam int SIDE = 66;

  logic            power_valid;
  logic [32:0]     power;
  logic [33:0]     divisor;
  logic [SIDE-1:0] power_side;
  logic            power_busy;

  mfnr_merge_power #(
    .SIDE (SIDE)
  ) u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .q           (q),
    .in_valid    (diff_valid),
    .in_re       (diff_re),
    .in_im       (diff_im),
    .in_side     ({diff_a_im, diff_a_re, diff_im, diff_re}),
    .out_valid   (power_valid),
    .out_power   (power),
    .out_divisor (divisor),
    .out_side    (power_side),
    .busy        (power_busy)
  );

  // DIVIDER
  logic            gain_valid;
  logic [11:0]     gain;
  logic [SIDE-1:0] gain_side;
  logic            divider_busy;

  mfnr_merge_divider #(
    .SIDE (SIDE)
  ) u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (power_valid),
    .in_power   (power),
    .in_divisor (divisor),
    .in_side    (power_side),
    .out_valid  (gain_valid),
    .out_gain   (gain),
    .out_side   (gain_side),
    .busy       (divider_busy)
  );

  // GAIN
  logic gain_busy;

  mfnr_merge_gain u_gain (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (gain_valid),
    .in_gain   (gain),
    .in_d_re   (gain_side[16:0]),
    .in_d_im   (gain_side[33:17]),
    .in_a_re   (gain_side[49:34]),
    .in_a_im   (gain_side[65:50]),
    .out_valid (out_valid),
    .out_re    (m_re),
    .out_im    (m_im),
    .busy      (gain_busy)
  );

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      diff_valid   <= 1'b0;
    end else begin
      source_valid <= in_valid;
      diff_valid   <= source_valid;
    end
  end

  assign busy = source_valid | diff_valid | power_busy | divider_busy | gain_busy;

endmodule
