// Occupancy monitors of the storage groups, bound into the RTL for measurement runs.

// OVERLAP-ADD
module occupancy_ola #(
  parameter int LANES = 2
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] keep,
  input logic             release_word,
  input logic [7:0]       stored,
  input logic [7:0]       reserved,
  input logic [7:0]       output_done,
  input logic [7:0]       output_issued,
  input logic             block_wait,
  input logic             stage_output
);

  int live = 0;
  int max_live = 0;
  int max_stored = 0;
  int max_reserved = 0;
  int block_words = 0;
  int max_block_words = 0;
  longint wait_cycles = 0;

  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed = 1'b1;
    if (!rst_n || !armed) begin
      live = 0;
      block_words = 0;
    end else begin
      live = live + $countones(keep) - int'(release_word);
      if (stage_output) block_words = int'(output_done) + 1;
      else if (output_done == 0) block_words = 0;
      if (block_wait) wait_cycles++;
    end
    if (live > max_live) max_live = live;
    if (rst_n && armed && int'(stored) > max_stored) max_stored = int'(stored);
    if (rst_n && armed && int'(reserved) > max_reserved) max_reserved = int'(reserved);
    if (block_words > max_block_words) max_block_words = block_words;
  end

  final begin
    $display("OCCUPANCY ola.slot words %0d", max_live);
    $display("OCCUPANCY ola.slot stored %0d", max_stored);
    $display("OCCUPANCY ola.slot reserved %0d", max_reserved);
    $display("OCCUPANCY ola.block_word words %0d", max_block_words);
    $display("OCCUPANCY ola.block_word wait_cycles %0d", wait_cycles);
  end

endmodule

// OUTPUT FIFO
module occupancy_axis_out (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] count,
  input logic       tvalid,
  input logic       tready
);

  int max_count = 0;
  int max_held = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed = 1'b1;
    if (rst_n && armed && int'(count) > max_count) max_count = int'(count);
    if (rst_n && armed && int'(count) + int'(tvalid) > max_held) max_held = int'(count) + int'(tvalid);
  end

  final begin
    $display("OCCUPANCY axis_out.beats beats %0d", max_count);
    $display("OCCUPANCY axis_out.beats with_output_register %0d", max_held);
  end

endmodule

// WINDOW
module occupancy_window (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] slot_full,
  input logic [3:0] slot_busy,
  input logic       write,
  input logic [1:0] write_slot
);

  int max_slots = 0;
  int slots;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed = 1'b1;
    // A slot counts from its first written beat to the end of its stream.
    slots = $countones(slot_full | slot_busy | (write ? 4'(1 << write_slot) : 4'd0));
    if (rst_n && armed && slots > max_slots) max_slots = slots;
  end

  final $display("OCCUPANCY window.slot_data slots %0d", max_slots);

endmodule

// FFT OUTPUT REORDER
module occupancy_reorder (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic reading
);

  int live = 0;
  int max_live = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed = 1'b1;
    if (!rst_n || !armed) live = 0;
    else live = live + int'(in_valid) - int'(reading);
    if (live > max_live) max_live = live;
  end

  final $display("OCCUPANCY %m samples %0d", max_live);

endmodule

// TRANSPOSE
module occupancy_transpose #(
  parameter int LANES = 2
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [2:0]            level0,
  input logic [2:0]            level1,
  input logic                  row_valid,
  input logic                  row_lane,
  input logic [3:0]            row_column,
  input logic [LANES-1:0]      tail_active
);

  int max_level = 0;
  int mirror [2] = '{0, 0};
  int max_mirror = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed = 1'b1;
    if (rst_n && armed && int'(level0) > max_level) max_level = int'(level0);
    if (rst_n && armed && int'(level1) > max_level) max_level = int'(level1);
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n || !armed) begin
        mirror[l] = 0;
      end else begin
        if (row_valid && row_lane == 1'(l) && row_column >= 4'd1 && row_column <= 4'd7) mirror[l]++;
        if (tail_active[l]) mirror[l]--;
      end
      if (mirror[l] > max_mirror) max_mirror = mirror[l];
    end
  end

  final begin
    $display("OCCUPANCY transpose.word_queue words %0d", max_level);
    $display("OCCUPANCY transpose.mirror bins %0d", max_mirror);
  end

endmodule

// CONFIGURATION COPIES
// Counts the distinct sets held at once among the shadow, committed, queued
// and active copies, each counted only while it holds a set that can still
// reach a tile.
module occupancy_config (
  input logic       clk,
  input logic       rst_n,
  input logic [150:0] shadow,
  input logic [150:0] committed,
  input logic         committed_valid,
  input logic         in_flight,
  input logic [150:0] cfg_next,
  input logic         cfg_next_valid,
  input logic [150:0] active_q,
  input logic         active_valid
);

  int max_sets = 0;
  int max_core = 0;
  longint shadow_changed = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    logic [150:0] seen [4];
    int sets;
    int core;
    if (!rst_n) armed = 1'b1;
    sets = 0;
    core = int'(cfg_next_valid) + int'(active_valid);
    if (active_valid) begin
      seen[sets] = active_q;
      sets++;
    end
    if (cfg_next_valid && !(sets > 0 && seen[0] == cfg_next)) begin
      seen[sets] = cfg_next;
      sets++;
    end
    if (committed_valid && in_flight) begin
      bit fresh;
      fresh = 1'b1;
      for (int i = 0; i < sets; i++) if (seen[i] == committed) fresh = 1'b0;
      if (fresh) begin
        seen[sets] = committed;
        sets++;
      end
    end
    if (committed_valid && in_flight && shadow != committed) shadow_changed++;
    if (rst_n && armed && sets > max_sets) max_sets = sets;
    if (rst_n && armed && core > max_core) max_core = core;
  end

  final begin
    $display("OCCUPANCY config.core sets %0d", max_core);
    $display("OCCUPANCY config.all sets %0d", max_sets);
    $display("OCCUPANCY config.shadow changed_in_flight %0d", shadow_changed);
  end

endmodule

// BINDINGS
bind mfnr_ola occupancy_ola #(.LANES(LANES)) u_occupancy (
  .clk (clk), .rst_n (rst_n), .keep (keep), .release_word (release_word),
  .stored (8'(stored)), .reserved (8'(reserved)), .output_done (8'(output_done)),
  .output_issued (8'(output_issued)), .block_wait (block_wait && issue == 1'b0 && stored != '0),
  .stage_output (stage_valid[3] && stage3.kind == 2'd1)
);

bind mfnr_axis_out occupancy_axis_out u_occupancy (
  .clk (clk), .rst_n (rst_n), .count (8'(count)), .tvalid (tvalid_reg), .tready (m_axis_tready)
);

bind mfnr_window occupancy_window u_occupancy (
  .clk (clk), .rst_n (rst_n), .slot_full (slot_full), .slot_busy (slot_busy),
  .write (write), .write_slot (write_slot)
);

bind mfnr_fft_reorder occupancy_reorder u_occupancy (
  .clk (clk), .rst_n (rst_n), .in_valid (in_valid), .reading (reading)
);

bind mfnr_transpose occupancy_transpose #(.LANES(LANES)) u_occupancy (
  .clk (clk), .rst_n (rst_n), .level0 (queue_level[0]), .level1 (queue_level[1]),
  .row_valid (row_valid), .row_lane (row_lane), .row_column (row_column), .tail_active (tail_active)
);

bind mfnr occupancy_config u_occupancy (
  .clk (clk), .rst_n (core_rst_n),
  .shadow (u_apb_regs.shadow), .committed (u_apb_regs.committed),
  .committed_valid (u_apb_regs.committed_valid), .in_flight (u_apb_regs.busy),
  .cfg_next (u_apb_regs.cfg_next), .cfg_next_valid (u_apb_regs.cfg_next_valid),
  .active_q (u_axis_in.active_q), .active_valid (u_axis_in.active_valid_q)
);
