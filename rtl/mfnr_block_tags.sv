// Block tags of the lanes of a pipe, from the first input sample of a block to its outputs.
module mfnr_block_tags
  import mfnr_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            in_first,
  input  logic [LANES-1:0][WIDTH-1:0] in_tag,

  input  logic [LANES-1:0]            out_valid,
  input  logic [LANES-1:0][3:0]       out_index,
  output logic [LANES-1:0][WIDTH-1:0] out_tag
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

  // LANE QUEUES
  // A tag is pushed with the first sample of a block and taken by the output
  // sample of index 0, which is the first of a block in every output order.
  logic [WIDTH-1:0]            queue [LANES][4];
  logic [LANES-1:0][2:0]       write_pointer;
  logic [LANES-1:0][2:0]       read_pointer;
  logic [LANES-1:0][WIDTH-1:0] current;
  logic [LANES-1:0]            pop;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pop[l]     = out_valid[l] & (out_index[l] == 4'd0);
      out_tag[l] = pop[l] ? queue[l][read_pointer[l][1:0]] : current[l];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (in_first[l]) begin
          write_pointer[l] <= write_pointer[l] + 3'd1;
        end
        if (pop[l]) begin
          read_pointer[l] <= read_pointer[l] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (in_first[l]) begin
        queue[l][write_pointer[l][1:0]] <= in_tag[l];
      end
      if (pop[l]) begin
        current[l] <= queue[l][read_pointer[l][1:0]];
      end
    end
  end

  // ACTIVITY
  assign active = (|in_first) | (|out_valid);

  // ASSERTIONS
  // Checks start once a reset has been seen, because a random power-up state
  // breaks these invariants until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_n && checks_armed) begin
      for (int l = 0; l < LANES; l++) begin
        // at most four blocks in a lane
        assert (!in_first[l] || (write_pointer[l] - read_pointer[l]) != 3'd4);
        assert (!pop[l] || write_pointer[l] != read_pointer[l]);
      end
    end
  end

endmodule
