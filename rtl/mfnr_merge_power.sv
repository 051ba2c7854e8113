// Power of the difference and the divisor of the Wiener gain, in two stages.
module mfnr_merge_power #(
  parameter int SIDE = 66
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [27:0]        q,
  input  logic               in_valid,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  input  logic [SIDE-1:0]    in_side,
  output logic               out_valid,
  output logic [32:0]        out_power,   // P
  output logic [33:0]        out_divisor, // P + Q
  output logic [SIDE-1:0]    out_side,
  output logic               busy
);

  // PARTIAL SQUARES
  // Each component is split as 256 h + l with h signed and l unsigned, so
  // P = 65536 (h_re^2 + h_im^2) + 512 (h_re l_re + h_im l_im) + (l_re^2 + l_im^2).
  logic signed [8:0]  high_re;
  logic signed [8:0]  high_im;
  logic signed [8:0]  low_re;
  logic signed [8:0]  low_im;
  logic [17:0]        outer;
  logic signed [17:0] middle;  // two products of 9 x 8 bits fit in 18 bits
  logic [16:0]        inner;
  logic               partial_valid;
  logic [SIDE-1:0]    partial_side;

  assign high_re = in_re[16:8];
  assign high_im = in_im[16:8];
  assign low_re  = {1'b0, in_re[7:0]};
  assign low_im  = {1'b0, in_im[7:0]};

  always_ff @(posedge clk) begin
    outer        <= 18'(high_re * high_re + high_im * high_im);
    middle       <= high_re * low_re + high_im * low_im;
    inner        <= 17'(low_re * low_re + low_im * low_im);
    partial_side <= in_side;
  end

  // SUMS
  logic signed [35:0] power;
  logic signed [35:0] divisor;

  assign power   = (36'(outer) <<< 16) + (36'(middle) <<< 9) + 36'(inner);
  assign divisor = (36'(outer) <<< 16) + (36'(middle) <<< 9) + 36'(inner) + 36'(q);

  always_ff @(posedge clk) begin
    out_power   <= 33'(power);
    out_divisor <= 34'(divisor);
    out_side    <= partial_side;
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
