// Radix-2 butterfly of the single-path delay feedback FFT with its delay line.
module mfnr_fft_stage #(
  parameter int SPAN      = 8,                         // delay line length
  parameter int WIDTH     = 17,                        // input width
  parameter bit ROUND     = 1'b1,                      // halve both outputs
  parameter bit ROTATE    = 1'b0,                      // -j on the upper half of each pair of groups
  parameter int FLAGS     = 2,                         // flag bits that travel with the data
  parameter int OUT_WIDTH = ROUND ? WIDTH : WIDTH + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [FLAGS-1:0]            in_flags,
  input  logic signed [WIDTH-1:0]     in_re,
  input  logic signed [WIDTH-1:0]     in_im,
  output logic                        out_valid,
  output logic [FLAGS-1:0]            out_flags,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic                        busy
);

  localparam int LINE_WIDTH = WIDTH + 1;
  localparam int SUM_WIDTH  = WIDTH + 2;
  localparam int SPAN_BIT   = $clog2(SPAN);

  // SAMPLE POSITION
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= count + 4'd1;
    end
  end

  logic butterfly;
  logic rotate;

  assign butterfly = in_valid & count[SPAN_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate = count[SPAN_BIT+1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // DELAY LINE
  // From four places up the line is a ring of SPAN-1 slots and a head
  // register. Each slot is written once in SPAN-1 cycles and read into the
  // head just before it is written again, so the data moves as through the
  // shift register but only two places are clocked in each cycle.
  logic signed [LINE_WIDTH-1:0] line_in_re;
  logic signed [LINE_WIDTH-1:0] line_in_im;
  logic signed [LINE_WIDTH-1:0] head_re;
  logic signed [LINE_WIDTH-1:0] head_im;
  logic [FLAGS-1:0]             head_flags;
  logic [SPAN-1:0]              line_valid;

  if (SPAN >= 4) begin : g_ring
    localparam int SLOTS = SPAN - 1;

    logic signed [LINE_WIDTH-1:0] slot_re [SLOTS];
    logic signed [LINE_WIDTH-1:0] slot_im [SLOTS];
    logic [FLAGS-1:0]             slot_flags [SLOTS];
    logic [$clog2(SLOTS)-1:0]     slot;

    always_ff @(posedge clk) begin
      if (!rst_n || slot == $clog2(SLOTS)'(SLOTS - 1)) begin
        slot <= '0;
      end else begin
        slot <= slot + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      slot_re[slot]    <= line_in_re;
      slot_im[slot]    <= line_in_im;
      slot_flags[slot] <= in_flags;
    end

    always_ff @(posedge clk) begin
      head_re    <= slot_re[slot];
      head_im    <= slot_im[slot];
      head_flags <= slot_flags[slot];
    end
  end else begin : g_shift
    logic signed [LINE_WIDTH-1:0] line_re [SPAN];
    logic signed [LINE_WIDTH-1:0] line_im [SPAN];
    logic [FLAGS-1:0]             line_flags [SPAN];

    always_ff @(posedge clk) begin
      line_re[0]    <= line_in_re;
      line_im[0]    <= line_in_im;
      line_flags[0] <= in_flags;
      for (int i = 1; i < SPAN; i++) begin
        line_re[i]    <= line_re[i-1];
        line_im[i]    <= line_im[i-1];
        line_flags[i] <= line_flags[i-1];
      end
    end

    assign head_re    = line_re[SPAN-1];
    assign head_im    = line_im[SPAN-1];
    assign head_flags = line_flags[SPAN-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= (line_valid << 1) | SPAN'(in_valid);
    end
  end

  // BUTTERFLY
  // Under rotation the second operand becomes -j t = (t.im, -t.re), which only
  // swaps the operands and the sign of the imaginary path.
  logic signed [SUM_WIDTH-1:0]  operand_re;
  logic signed [SUM_WIDTH-1:0]  operand_im;
  logic signed [SUM_WIDTH-1:0]  sum_re;
  logic signed [SUM_WIDTH-1:0]  sum_im;
  logic signed [SUM_WIDTH-1:0]  difference_re;
  logic signed [SUM_WIDTH-1:0]  difference_im;

  always_comb begin
    if (rotate) begin
      operand_re = SUM_WIDTH'(in_im);
      operand_im = -SUM_WIDTH'(in_re);
    end else begin
      operand_re = SUM_WIDTH'(in_re);
      operand_im = SUM_WIDTH'(in_im);
    end
  end

  assign sum_re        = SUM_WIDTH'(head_re) + operand_re;
  assign sum_im        = SUM_WIDTH'(head_im) + operand_im;
  assign difference_re = SUM_WIDTH'(head_re) - operand_re;
  assign difference_im = SUM_WIDTH'(head_im) - operand_im;

  always_comb begin
    if (butterfly) begin
      line_in_re = LINE_WIDTH'(difference_re);
      line_in_im = LINE_WIDTH'(difference_im);
    end else begin
      line_in_re = LINE_WIDTH'(in_re);
      line_in_im = LINE_WIDTH'(in_im);
    end
  end

  // OUTPUT
  // A difference leaves the delay line unscaled, so the halving of both
  // butterfly outputs is done here, outside the feedback loop.
  logic signed [SUM_WIDTH-1:0] result_re;
  logic signed [SUM_WIDTH-1:0] result_im;

  always_comb begin
    if (butterfly) begin
      result_re = sum_re;
      result_im = sum_im;
    end else begin
      result_re = SUM_WIDTH'(head_re);
      result_im = SUM_WIDTH'(head_im);
    end
  end

  always_ff @(posedge clk) begin
    if (ROUND) begin
      out_re <= OUT_WIDTH'((result_re + SUM_WIDTH'(1)) >>> 1);
      out_im <= OUT_WIDTH'((result_im + SUM_WIDTH'(1)) >>> 1);
    end else begin
      out_re <= OUT_WIDTH'(result_re);
      out_im <= OUT_WIDTH'(result_im);
    end
    out_flags <= head_flags;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= line_valid[SPAN-1];
    end
  end

  assign busy = |line_valid | out_valid;

endmodule
