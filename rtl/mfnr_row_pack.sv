// Packs the inverse rows of pipe B into words of four columns for the overlap-add.
module mfnr_row_pack
  import mfnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0][3:0]  in_index,
  input  logic [LANES-1:0][15:0] in_re,
  input  logic [LANES-1:0][15:0] in_im,
  input  logic [LANES-1:0][7:0]  in_tag,

  output logic [LANES-1:0]       out_valid,
  output logic [LANES-1:0][2:0]  out_pair,
  output logic [LANES-1:0][1:0]  out_group,
  output logic [LANES-1:0][63:0] out_even,
  output logic [LANES-1:0][63:0] out_odd
);

  // CLOCK GATE
  logic gclk;
  logic enable;
  logic active;

  assign enable = active | !rst_n;

  mfnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // PACKING
  logic [LANES-1:0] take;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      take[l] = in_valid[l] & in_tag[l][7];
    end
  end

  // Four samples shift in, and the word is offered in the cycle after the fourth.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        out_valid[l] <= take[l] & (in_index[l][1:0] == 2'd3);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (take[l]) begin
        out_even[l]  <= {in_re[l], out_even[l][63:16]};
        out_odd[l]   <= {in_im[l], out_odd[l][63:16]};
        out_pair[l]  <= in_tag[l][5:3];
        out_group[l] <= in_index[l][3:2];
      end
    end
  end

  // ACTIVITY
  assign active = (|in_valid) | (|out_valid);

endmodule
