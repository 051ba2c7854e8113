// Noise threshold Q of a tile, formed by a shared shift-and-add multiplier.
module mfnr_merge_noise (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        q_load,
  input  logic [14:0] dc,
  input  logic [15:0] scale,
  input  logic [15:0] offset,
  input  logic [7:0]  shrink,
  output logic [27:0] q,
  output logic        busy
);

  // SEQUENCE
  // Steps 1 to 8 form SCALE x DC two bits a step, step 9 adds OFFSET to give
  // sigma2, steps 10 to 13 form C x sigma2, and step 14 rounds into Q. Q
  // changes only at step 14, 15 cycles after q_load.
  localparam logic [3:0] SIGMA_STEP = 4'd9;
  localparam logic [3:0] LAST_STEP  = 4'd14;

  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (q_load) begin
      step <= 4'd1;
    end else if (step == LAST_STEP) begin
      step <= '0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  assign busy = step != 4'd0;

  // MULTIPLIER
  logic [23:0] multiplicand;
  logic [15:0] multiplier;
  logic [15:0] offset_held;
  logic [7:0]  shrink_held;
  logic [31:0] total;
  logic [31:0] total_next;
  logic [23:0] sigma2;

  assign total_next = (total << 2)
                    + (multiplier[15] ? 32'(multiplicand) << 1 : 32'd0)
                    + (multiplier[14] ? 32'(multiplicand) : 32'd0);
  assign sigma2     = total[31:8] + 24'(offset_held);

  always_ff @(posedge clk) begin
    if (q_load) begin
      multiplicand <= 24'(scale);
      multiplier   <= {1'b0, dc};
      offset_held  <= offset;
      shrink_held  <= shrink;
      total        <= '0;
    end else if (step == SIGMA_STEP) begin
      multiplicand <= sigma2;
      multiplier   <= {shrink_held, 8'd0};
      total        <= '0;
    end else if (step != 4'd0 && step != LAST_STEP) begin
      multiplier <= multiplier << 2;
      total      <= total_next;
    end
  end

  // THRESHOLD
  always_ff @(posedge clk) begin
    if (step == LAST_STEP) begin
      q <= 28'((total + 32'd8) >> 4);
    end
  end

endmodule
