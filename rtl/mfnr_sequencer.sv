// Job schedule of both pipes, transpose ping-pong state and accumulator banks.
module mfnr_sequencer
  import mfnr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             head_valid,
  input  logic [2:0]       head_pair,
  input  logic             head_ref,
  input  logic             head_last_frame,
  output logic             win_issue,

  input  mfnr_tile_t       in_tile,
  input  logic [7:0]       in_shrink,
  input  logic [15:0]      in_scale,
  input  logic [15:0]      in_offset,

  output logic             a_select,

  input  logic [1:0]       bank_complete,
  output logic             inv_start,
  output logic             inv_bank,
  output logic [2:0]       inv_frames_m1,
  output logic [1:0][1:0]  bank_plane,
  output logic [1:0][7:0]  bank_shrink,
  output logic [1:0][15:0] bank_scale,
  output logic [1:0][15:0] bank_offset,

  input  logic [1:0]       write_done,
  input  logic [1:0]       job_release,
  output logic             job_valid,
  input  logic             job_ready,
  output logic             job_select,
  output logic             job_inverse,
  output logic             job_bank,
  output logic             job_ref,
  output logic             job_last,

  input  logic             tile_ready,
  output logic             tile_start,
  output mfnr_tile_t       tile
);

  // Cycles from a decision here to the first sample of the block at the lane
  // input of pipe A: window blocks, then inverse columns of lanes 0 and 1.
  localparam int                   WAIT_BITS    = (LANES == 1) ? 8 : 7;
  localparam logic [WAIT_BITS-1:0] WINDOW_LEAD  = WAIT_BITS'(5);
  localparam logic [WAIT_BITS-1:0] INVERSE_LEAD = WAIT_BITS'(7);
  // Cycles that an inverse job holds each lane from that first sample. With
  // two lanes, lane 0 takes 5 columns and lane 1 takes 4 a cycle later. One
  // lane takes all 9.
  localparam logic [WAIT_BITS-1:0] INVERSE_HOLD [2] = (LANES == 1) ? '{WAIT_BITS'(144), '0}
                                                                   : '{WAIT_BITS'(80), WAIT_BITS'(65)};
  // Forward blocks of a job leave eight cycles apart and jobs sixteen, so that
  // a job's 72 transpose writes take 72 cycles on average and the word queues
  // of the transpose never hold more than four words a lane.
  localparam logic [4:0] BLOCK_SPACING = 5'd8;
  localparam logic [4:0] JOB_SPACING   = 5'd16;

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

  // PIPE A LANES
  logic [LANES-1:0][WAIT_BITS-1:0] lane_wait;
  logic                            head_lane;
  logic [4:0]                      spacing;
  logic                            forward_active;
  logic [2:0]                      next_pair;
  logic                            next_select;

  // BANKS
  logic             alloc_bank;
  logic             forward_bank;
  logic             next_inverse;
  logic [1:0]       bank_busy;
  logic [1:0]       bank_done;
  mfnr_tile_t       bank_tile [2];

  // TRANSPOSE MACROS AND THE JOBS THEY HOLD
  logic [1:0]       a_busy;
  logic [1:0]       full;
  logic [1:0]       b_hold;
  logic             b_select;
  logic [1:0]       held_inverse;
  logic [1:0]       held_bank;
  logic [1:0]       held_ref;
  logic [1:0]       held_last;
  mfnr_tile_t       held_tile [2];

  // DECISIONS
  logic             macro_free;
  logic             inverse_pending;
  logic             issue_next;
  logic             start_inverse;
  logic             start_forward;
  logic             launch;
  logic             block_bank;

  assign macro_free      = !a_busy[next_select] & !full[next_select] & !b_hold[next_select];
  assign inverse_pending = bank_done[next_inverse];

  assign head_lane     = (LANES == 1) ? 1'b0 : head_pair[0];
  assign issue_next    = forward_active & head_valid & (spacing >= BLOCK_SPACING)
                       & (lane_wait[head_lane] <= WINDOW_LEAD);
  assign start_inverse = !forward_active & inverse_pending & macro_free
                       & (lane_wait[0] <= INVERSE_LEAD)
                       & (lane_wait[LANES-1] <= INVERSE_LEAD + WAIT_BITS'(LANES - 1));
  assign start_forward = !forward_active & !inverse_pending & head_valid & macro_free
                       & (spacing == JOB_SPACING) & (lane_wait[0] <= WINDOW_LEAD)
                       & (!head_ref | !bank_busy[alloc_bank]);
  assign block_bank    = head_ref ? alloc_bank : forward_bank;

  assign launch = (!job_valid | job_ready) & full[b_select] & (!held_inverse[b_select] | tile_ready);

  // PIPE A SCHEDULE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lane_wait      <= '0;
      spacing        <= JOB_SPACING;
      forward_active <= 1'b0;
      next_pair      <= '0;
      next_select    <= 1'b0;
      a_select       <= 1'b0;
      win_issue      <= 1'b0;
      inv_start      <= 1'b0;
    end else begin
      win_issue <= issue_next | start_forward;
      inv_start <= start_inverse;
      for (int l = 0; l < LANES; l++) begin
        if (lane_wait[l] != '0) begin
          lane_wait[l] <= lane_wait[l] - WAIT_BITS'(1);
        end
      end
      if (spacing != JOB_SPACING) begin
        spacing <= spacing + 5'd1;
      end
      if (issue_next || start_forward) begin
        lane_wait[head_lane] <= WINDOW_LEAD + WAIT_BITS'(16);
        spacing              <= 5'd1;
        next_pair            <= head_pair + 3'd1;
        forward_active       <= head_pair != 3'd7;
      end
      if (start_inverse) begin
        for (int l = 0; l < LANES; l++) begin
          lane_wait[l] <= INVERSE_LEAD + INVERSE_HOLD[l];
        end
      end
      if (start_forward || start_inverse) begin
        next_select <= !next_select;
        a_select    <= next_select;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_inverse) begin
      inv_bank      <= next_inverse;
      inv_frames_m1 <= bank_tile[next_inverse].frames_m1;
    end
  end

  // BANK STATE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      alloc_bank   <= 1'b0;
      forward_bank <= 1'b0;
      next_inverse <= 1'b0;
      bank_busy    <= '0;
      bank_done    <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_complete[b]) begin
          bank_done[b] <= 1'b1;
        end
      end
      if (start_forward && head_ref) begin
        alloc_bank              <= !alloc_bank;
        forward_bank            <= alloc_bank;
        bank_busy[alloc_bank]   <= 1'b1;
      end
      if (start_inverse) begin
        next_inverse            <= !next_inverse;
        bank_busy[next_inverse] <= 1'b0;
        bank_done[next_inverse] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_forward && head_ref) begin
      bank_tile[alloc_bank]   <= in_tile;
      bank_shrink[alloc_bank] <= in_shrink;
      bank_scale[alloc_bank]  <= in_scale;
      bank_offset[alloc_bank] <= in_offset;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_plane[b] = bank_tile[b].plane;
    end
  end

  // TRANSPOSE STATE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      a_busy    <= '0;
      full      <= '0;
      b_hold    <= '0;
      b_select  <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (write_done[m]) begin
          a_busy[m] <= 1'b0;
          full[m]   <= 1'b1;
        end
        if (job_release[m]) begin
          b_hold[m] <= 1'b0;
        end
      end
      if (start_forward || start_inverse) begin
        a_busy[next_select] <= 1'b1;
      end
      if (launch) begin
        job_valid        <= 1'b1;
        full[b_select]   <= 1'b0;
        b_hold[b_select] <= 1'b1;
        b_select         <= !b_select;
      end else if (job_ready) begin
        job_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_forward) begin
      held_inverse[next_select] <= 1'b0;
      held_bank[next_select]    <= block_bank;
      held_ref[next_select]     <= head_ref;
      held_last[next_select]    <= head_last_frame;
    end
    if (start_inverse) begin
      held_inverse[next_select] <= 1'b1;
      held_bank[next_select]    <= next_inverse;
      held_ref[next_select]     <= 1'b0;
      held_last[next_select]    <= 1'b0;
      held_tile[next_select]    <= bank_tile[next_inverse];
    end
    if (launch) begin
      job_select  <= b_select;
      job_inverse <= held_inverse[b_select];
      job_bank    <= held_bank[b_select];
      job_ref     <= held_ref[b_select];
      job_last    <= held_last[b_select];
    end
  end

  // OVERLAP-ADD TILE
  assign tile_start = launch & held_inverse[b_select];
  assign tile       = held_tile[b_select];

  // ACTIVITY
  assign active = (|lane_wait) | (spacing != JOB_SPACING) | forward_active | head_valid | (|bank_done)
                | (|a_busy) | (|full) | (|b_hold) | job_valid | (|write_done) | (|job_release) | (|bank_complete)
                | win_issue | inv_start;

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
      job_starts_at_pair_zero: assert (!start_forward || head_pair == 3'd0);
      pairs_in_order: assert (!issue_next || head_pair == next_pair);
      one_pipe_a_start: assert (!(start_forward && start_inverse));
      write_done_while_busy: assert ((write_done & ~a_busy) == 2'b00);
    end
  end

endmodule
