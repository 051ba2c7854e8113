// Input stream: skid buffer, beat framing, tag checks and configuration take.
module mfnr_axis_in
  import mfnr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic [63:0]      s_axis_tdata,
  input  logic [5:0]       s_axis_tuser,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  input  mfnr_cfg_t        cfg_next,
  input  logic             cfg_next_valid,
  output logic             cfg_take,
  output logic             cfg_active,
  output logic             tag_err,
  input  logic             tag_clear,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [3:0][11:0] out_sample,
  output logic [5:0]       out_beat,
  output logic             out_ref,
  output logic             out_last_frame,

  output mfnr_tile_t       tile,
  output logic [7:0]       tile_shrink,
  output logic [15:0]      tile_scale,
  output logic [15:0]      tile_offset
);

  // CLOCK GATE
  logic gclk;
  logic enable;
  logic active;

  assign enable = active | tag_clear | !rst_n;

  mfnr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  localparam int ENTRY_BITS = 48 + 6 + 2;

  logic                  tready_q;
  logic                  tready_next;
  logic                  accept;
  logic                  pop;
  logic [1:0]            count_q;
  logic [1:0]            count_next;
  logic                  head_q;
  logic                  tail_q;
  logic [ENTRY_BITS-1:0] entry_q [2];
  logic [ENTRY_BITS-1:0] entry_in;

  logic [5:0]            beat_q;
  logic [2:0]            frame_q;
  logic [3:0]            col_q;
  logic [7:0]            row_q;
  logic                  need_cfg_q;
  logic                  need_cfg_next;
  logic                  need_cfg_after;
  logic                  active_valid_q;
  mfnr_cfg_t             active_q;
  mfnr_cfg_t             cfg_now;
  logic                  tag_err_q;

  logic                  last_beat;
  logic                  last_frame;
  logic                  last_col;
  logic                  last_row;
  logic                  first_ref_beat;
  logic [1:0]            plane;
  logic                  tlast_ok;
  logic                  frame_ok;
  logic                  strip_ok;
  logic                  reserved_ok;

  // ACCEPT AT THE PORT
  assign s_axis_tready = tready_q & port_rst_n;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign cfg_take      = accept & need_cfg_q;
  assign cfg_now       = need_cfg_q ? cfg_next : active_q;

  // FRAMING
  assign last_beat      = beat_q == 6'd63;
  assign last_frame     = frame_q == cfg_now.frames_m1;
  assign last_col       = col_q == cfg_now.cols;
  assign last_row       = row_q == cfg_now.rows;
  assign first_ref_beat = (beat_q == 6'd0) & (frame_q == 3'd0);
  assign plane          = s_axis_tuser[4:3];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      beat_q     <= '0;
      frame_q    <= '0;
      col_q      <= '0;
      row_q      <= '0;
      need_cfg_q <= 1'b1;
    end else if (accept) begin
      beat_q     <= beat_q + 6'd1;
      need_cfg_q <= need_cfg_next;
      if (last_beat) begin
        if (last_frame) begin
          frame_q <= '0;
          if (last_col) begin
            col_q <= '0;
            if (last_row) begin
              row_q <= '0;
            end else begin
              row_q <= row_q + 8'd1;
            end
          end else begin
            col_q <= col_q + 4'd1;
          end
        end else begin
          frame_q <= frame_q + 3'd1;
        end
      end
    end
  end

  assign need_cfg_next  = last_beat & last_frame & last_col & last_row;
  assign need_cfg_after = accept ? need_cfg_next : need_cfg_q;

  // ACTIVE CONFIGURATION
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active_valid_q <= 1'b0;
    end else if (cfg_take) begin
      active_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (cfg_take) begin
      active_q <= cfg_next;
    end
  end

  assign cfg_active = active_valid_q;

  // TILE CONTEXT
  // The context is formed in the cycle after the first reference beat, from the
  // active set that the same beat may just have taken, to keep the port path short.
  logic       context_due;
  logic [1:0] context_plane;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      context_due <= 1'b0;
    end else begin
      context_due <= accept & first_ref_beat;
    end
  end

  always_ff @(posedge gclk) begin
    context_plane <= plane;
    if (context_due) begin
      tile.tile_row  <= row_q;
      tile.tile_col  <= col_q;
      tile.rows      <= active_q.rows;
      tile.cols      <= active_q.cols;
      tile.plane     <= context_plane;
      tile.frames_m1 <= active_q.frames_m1;
      tile_shrink    <= active_q.shrink;
      tile_scale     <= active_q.noise_scale[context_plane];
      tile_offset    <= active_q.noise_offset[context_plane];
    end
  end

  // TAG CHECKS
  assign tlast_ok    = s_axis_tlast == last_beat;
  assign frame_ok    = s_axis_tuser[2:0] == frame_q;
  assign strip_ok    = s_axis_tuser[5] == ((col_q == 4'd0) & (row_q == 8'd0));
  assign reserved_ok = ~|{s_axis_tdata[63:60], s_axis_tdata[47:44], s_axis_tdata[31:28], s_axis_tdata[15:12]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tag_err_q <= 1'b0;
    end else if (accept && !(tlast_ok && frame_ok && strip_ok && reserved_ok)) begin
      tag_err_q <= 1'b1;
    end else if (tag_clear) begin
      tag_err_q <= 1'b0;
    end
  end

  assign tag_err = tag_err_q;

  // SKID BUFFER
  assign entry_in = {last_frame,
                     frame_q == 3'd0,
                     beat_q,
                     s_axis_tdata[59:48],
                     s_axis_tdata[43:32],
                     s_axis_tdata[27:16],
                     s_axis_tdata[11:0]};

  assign pop         = out_valid & out_ready;
  assign tready_next = (count_next != 2'd2) & (!need_cfg_after | cfg_next_valid);
  assign count_next = count_q + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      count_q  <= '0;
      head_q   <= 1'b0;
      tail_q   <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      count_q  <= count_next;
      head_q   <= head_q ^ pop;
      tail_q   <= tail_q ^ accept;
      tready_q <= tready_next;
    end
  end

  // The free entry takes the port every cycle, so only the pointers wait for
  // the handshake.
  always_ff @(posedge gclk) begin
    if (count_q != 2'd2) begin
      entry_q[tail_q] <= entry_in;
    end
  end

  assign out_valid = count_q != 2'd0;
  assign {out_last_frame, out_ref, out_beat, out_sample} = entry_q[head_q];

  // ACTIVITY
  // A beat at the port wakes the unit by itself, so the ready term is taken
  // with no beat accepted. The port then reaches the clock gate through one
  // gate, not through the framing compares.
  logic [1:0] count_idle;
  logic       tready_idle;

  assign count_idle  = count_q - {1'b0, pop};
  assign tready_idle = (count_idle != 2'd2) & (!need_cfg_q | cfg_next_valid);
  assign active      = s_axis_tvalid | out_valid | context_due | (tready_q != tready_idle);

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
      take_from_queue: assert (!cfg_take || cfg_next_valid);
      skid_not_full: assert (!(accept && count_q == 2'd2));
    end
  end

endmodule
