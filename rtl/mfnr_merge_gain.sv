// Gain multiply and rounding of the merged bin, in two stages.
module mfnr_merge_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [11:0]        in_gain,
  input  logic signed [16:0] in_d_re,
  input  logic signed [16:0] in_d_im,
  input  logic signed [15:0] in_a_re,
  input  logic signed [15:0] in_a_im,
  output logic               out_valid,
  output logic [16:0]        out_re,
  output logic [16:0]        out_im,
  output logic               busy
);

  // PARTIAL PRODUCTS
  // The gain is split into two 6-bit halves. The rounding constant joins the
  // lower product.
  logic signed [6:0]  gain_high;
  logic signed [6:0]  gain_low;
  logic signed [22:0] high_re;  // 17 x 7 bits, and the rounding, fit in 23 bits
  logic signed [22:0] high_im;
  logic signed [22:0] low_re;
  logic signed [22:0] low_im;
  logic signed [15:0] base_re;
  logic signed [15:0] base_im;
  logic               partial_valid;

  assign gain_high = {1'b0, in_gain[11:6]};
  assign gain_low  = {1'b0, in_gain[5:0]};

  always_ff @(posedge clk) begin
    high_re <= in_d_re * gain_high;
    high_im <= in_d_im * gain_high;
    low_re  <= in_d_re * gain_low + 23'sd2048;
    low_im  <= in_d_im * gain_low + 23'sd2048;
    base_re <= in_a_re;
    base_im <= in_a_im;
  end

  // SUM
  // A enters the sum at weight 4096, so one shift gives A + rnd(g D, 12).
  logic signed [30:0] total_re;
  logic signed [30:0] total_im;

  assign total_re = (31'(high_re) <<< 6) + 31'(low_re) + (31'(base_re) <<< 12);
  assign total_im = (31'(high_im) <<< 6) + 31'(low_im) + (31'(base_im) <<< 12);

  always_ff @(posedge clk) begin
    out_re <= 17'(total_re >>> 12);
    out_im <= 17'(total_im >>> 12);
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      out_valid     <= partial_valid;
    end
  end

  assign busy = partial_valid | out_valid;

endmodule
