// Restoring divider for the 12-bit Wiener gain, two quotient bits a stage.
module mfnr_merge_divider #(
  parameter int SIDE = 66
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [32:0]     in_power,
  input  logic [33:0]     in_divisor,
  input  logic [SIDE-1:0] in_side,
  output logic            out_valid,
  output logic [11:0]     out_gain,
  output logic [SIDE-1:0] out_side,
  output logic            busy
);

  localparam int STAGES = 6;

  // The partial remainder starts at P, which is below P + Q, so the quotient
  // is floor(4096 P / (P + Q)). With Q = 0 the remainder stays at P and every
  // bit is 1, which gives the saturated gain 4095.
  logic [33:0]     remainder [STAGES+1];
  logic [33:0]     divisor   [STAGES+1];
  logic [11:0]     quotient  [STAGES+1];
  logic [SIDE-1:0] side      [STAGES+1];
  logic [STAGES:0] valid;

  assign remainder[0] = 34'(in_power);
  assign divisor[0]   = in_divisor;
  assign quotient[0]  = '0;
  assign side[0]      = in_side;
  assign valid[0]     = in_valid;

  // STAGES
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [34:0] doubled_first;
    logic [35:0] trial_first;
    logic        bit_first;
    logic [33:0] remainder_first;
    logic [34:0] doubled_second;
    logic [35:0] trial_second;
    logic        bit_second;
    logic [33:0] remainder_second;

    assign doubled_first   = {remainder[s], 1'b0};
    assign trial_first     = 36'(doubled_first) - 36'(divisor[s]);
    assign bit_first       = !trial_first[35];
    assign remainder_first = bit_first ? trial_first[33:0] : doubled_first[33:0];

    assign doubled_second   = {remainder_first, 1'b0};
    assign trial_second     = 36'(doubled_second) - 36'(divisor[s]);
    assign bit_second       = !trial_second[35];
    assign remainder_second = bit_second ? trial_second[33:0] : doubled_second[33:0];

    always_ff @(posedge clk) begin
      remainder[s+1] <= remainder_second;
      divisor[s+1]   <= divisor[s];
      quotient[s+1]  <= {quotient[s][9:0], bit_first, bit_second};
      side[s+1]      <= side[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s+1] <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_gain  = quotient[STAGES];
  assign out_side  = side[STAGES];
  assign busy      = |valid[STAGES:1];

endmodule
