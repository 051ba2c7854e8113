// Twiddle multiplier between the second and third butterfly stages.
module mfnr_fft_twiddle #(
  parameter int FLAGS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [FLAGS-1:0]   in_flags,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               out_valid,
  output logic [FLAGS-1:0]   out_flags,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im,
  output logic               busy
);

  // SAMPLE POSITION
  logic [3:0] count;
  logic [3:0] count_next;

  always_comb begin
    if (!rst_n) begin
      count_next = '0;
    end else if (in_valid) begin
      count_next = count + 4'd1;
    end else begin
      count_next = count;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
  end

  // COEFFICIENTS
  // Registered one sample ahead, so cosine and sine are ready in the cycle in
  // which their sample arrives. Values are Q1.14.
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] cosine_next;
  logic signed [15:0] sine_next;
  logic [9:0]         cosine_stored;
  logic [10:0]        sine_stored;

  always_comb begin
    case (count_next)
      4'd5:    {cosine_next, sine_next} = {16'sd11585,  16'sd11585};
      4'd6:    {cosine_next, sine_next} = {16'sd0,      16'sd16384};
      4'd7:    {cosine_next, sine_next} = {-16'sd11585, 16'sd11585};
      4'd9:    {cosine_next, sine_next} = {16'sd15137,  16'sd6270};
      4'd10:   {cosine_next, sine_next} = {16'sd11585,  16'sd11585};
      4'd11:   {cosine_next, sine_next} = {16'sd6270,   16'sd15137};
      4'd13:   {cosine_next, sine_next} = {16'sd6270,   16'sd15137};
      4'd14:   {cosine_next, sine_next} = {-16'sd11585, 16'sd11585};
      4'd15:   {cosine_next, sine_next} = {-16'sd15137, -16'sd6270};
      default: {cosine_next, sine_next} = {16'sd16384,  16'sd0};
    endcase
  end

  // A bit that equals another bit in every entry of the table is stored once.
  // Bits 15, 13 and 12 repeat bits 7, 8 and 5 in both, cosine bits 4:2 repeat
  // bit 1, and sine bits 4:3 repeat bit 2.
  always_ff @(posedge clk) begin
    cosine_stored <= {cosine_next[14], cosine_next[11:5], cosine_next[1:0]};
    sine_stored   <= {sine_next[14], sine_next[11:5], sine_next[2:0]};
  end

  assign cosine = {cosine_stored[4], cosine_stored[9], cosine_stored[5], cosine_stored[2],
                   cosine_stored[8:2], {4{cosine_stored[1]}}, cosine_stored[0]};
  assign sine   = {sine_stored[5], sine_stored[10], sine_stored[6], sine_stored[3],
                   sine_stored[9:3], {3{sine_stored[2]}}, sine_stored[1:0]};

  // PARTIAL PRODUCTS
  // Each coefficient is split into a signed upper byte and an unsigned lower
  // byte, so the multiply spans two cycles. The rounding constant joins the
  // lower sums.
  logic signed [7:0]  cosine_high;
  logic signed [7:0]  sine_high;
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  sine_low;
  logic signed [26:0] high_re;
  logic signed [26:0] high_im;
  logic signed [26:0] low_re;   // two 18 x 9 products and the rounding fit in 27 bits
  logic signed [26:0] low_im;
  logic               product_valid;
  logic [FLAGS-1:0]   product_flags;

  assign cosine_high = cosine[15:8];
  assign sine_high   = sine[15:8];
  assign cosine_low  = {1'b0, cosine[7:0]};
  assign sine_low    = {1'b0, sine[7:0]};

  always_ff @(posedge clk) begin
    high_re       <= in_re * cosine_high + in_im * sine_high;
    high_im       <= in_im * cosine_high - in_re * sine_high;
    low_re        <= 27'(in_re * cosine_low + in_im * sine_low + 28'sd8192);
    low_im        <= 27'(in_im * cosine_low - in_re * sine_low + 28'sd8192);
    product_flags <= in_flags;
  end

  // SUM AND ROUNDING
  logic signed [35:0] total_re;
  logic signed [35:0] total_im;

  assign total_re = (36'(high_re) <<< 8) + 36'(low_re);
  assign total_im = (36'(high_im) <<< 8) + 36'(low_im);

  always_ff @(posedge clk) begin
    out_re    <= 18'(total_re >>> 14);
    out_im    <= 18'(total_im >>> 14);
    out_flags <= product_flags;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid     <= product_valid;
    end
  end

  assign busy = product_valid | out_valid;

endmodule
