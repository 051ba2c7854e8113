// Row-pair split of one lane's split-ordered spectrum into transpose words.
module mfnr_split (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic [3:0]  out_bin,
  output logic [63:0] out_word
);

  // SAMPLE POSITION
  // Positions 0 and 1 carry bins 0 and 8, which pair with themselves. From
  // position 2 on, bin k at an even position pairs with bin 16-k after it.
  logic [3:0] count;
  logic       single;
  logic       emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= count + 4'd1;
    end
  end

  assign single = count[3:1] == 3'd0;
  assign emit   = in_valid & (single | count[0]);

  // LOWER BIN
  logic signed [15:0] held_re;
  logic signed [15:0] held_im;

  always_ff @(posedge clk) begin
    if (in_valid && !count[0]) begin
      held_re <= in_re;
      held_im <= in_im;
    end
  end

  // SPLIT
  // Results are kept to 16 bits, which holds every value of the forward path.
  logic signed [16:0] upper_re;
  logic signed [16:0] upper_im;
  logic signed [16:0] lower_re;
  logic signed [16:0] lower_im;
  logic signed [16:0] even_re;
  logic signed [16:0] even_im;
  logic signed [16:0] odd_re;
  logic signed [16:0] odd_im;

  assign upper_re = 17'(signed'(in_re));
  assign upper_im = 17'(signed'(in_im));
  assign lower_re = single ? upper_re : 17'(held_re);
  assign lower_im = single ? upper_im : 17'(held_im);

  assign even_re = 17'((18'(lower_re) + 18'(upper_re) + 18'sd1) >>> 1);
  assign even_im = 17'((18'(lower_im) - 18'(upper_im) + 18'sd1) >>> 1);
  assign odd_re  = 17'((18'(lower_im) + 18'(upper_im) + 18'sd1) >>> 1);
  assign odd_im  = 17'((18'(upper_re) - 18'(lower_re) + 18'sd1) >>> 1);

  always_ff @(posedge clk) begin
    if (emit) begin
      out_word <= {odd_im[15:0], odd_re[15:0], even_im[15:0], even_re[15:0]};
      out_bin  <= single ? {count[0], 3'd0} : {1'b0, count[3:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
    end
  end

endmodule
