// Reference store, merge feed, accumulator update and normalised inverse read.
module mfnr_accum
  import mfnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       b_valid,
  input  logic [LANES-1:0][3:0]  b_index,
  input  logic [LANES-1:0][15:0] b_re,
  input  logic [LANES-1:0][15:0] b_im,
  input  logic [LANES-1:0][7:0]  b_tag,          // inverse, column, bank, ref, last

  input  logic [1:0][1:0]        bank_plane,
  input  logic [1:0][7:0]        bank_shrink,
  input  logic [1:0][15:0]       bank_scale,
  input  logic [1:0][15:0]       bank_offset,

  output logic                   q_load,
  output logic [14:0]            q_dc,
  output logic [1:0]             q_plane,
  output mfnr_cfg_t              q_cfg,
  output logic [LANES-1:0]       merge_valid,
  output logic [LANES-1:0]       merge_ref,
  output logic [LANES-1:0][15:0] merge_a_re,
  output logic [LANES-1:0][15:0] merge_a_im,
  output logic [LANES-1:0][15:0] merge_r_re,
  output logic [LANES-1:0][15:0] merge_r_im,
  input  logic [LANES-1:0]       merged_valid,
  input  logic [LANES-1:0][16:0] merged_re,
  input  logic [LANES-1:0][16:0] merged_im,

  output logic                   ref_ce,
  output logic                   ref_we,
  output logic [6:0]             ref_addr,
  output logic [63:0]            ref_wdata,
  input  logic [63:0]            ref_rdata,

  output logic [3:0]             acc_read_enable,
  output logic [3:0][6:0]        acc_read_addr,
  input  logic [3:0][63:0]       acc_read_data,
  output logic [3:0]             acc_write_enable,
  output logic [3:0][6:0]        acc_write_addr,
  output logic [3:0][63:0]       acc_write_data,
  output logic [1:0]             bank_complete,

  input  logic                   inv_start,
  input  logic                   inv_bank,
  input  logic [2:0]             inv_frames_m1,
  output logic [LANES-1:0]       inv_valid,
  output logic [LANES-1:0]       inv_first,
  output logic [LANES-1:0][3:0]  inv_column,
  output logic [LANES-1:0][15:0] inv_re,
  output logic [LANES-1:0][15:0] inv_im
);

  // Q is loaded this many cycles after the DC bin, so that the last alternate
  // bins of the previous tile have left the merge before Q changes, and the
  // first alternate bin of this tile is still at least 48 cycles away.
  localparam int Q_DELAY    = 16;
  localparam int READ_STAGE = MERGE_LATENCY - 2;

  // The inverse read takes 80 bins from lane 0's macro and 64 from lane 1's
  // with two lanes, and all 144 in column order with one.
  localparam int INVERSE_BINS = (LANES == 1) ? 144 : 80;
  localparam int INVERSE_BITS = $clog2(INVERSE_BINS);

  // Lane that writes macro m, and reads it for the inverse. Macro 2b + l holds
  // the columns k % 2 = l of bank b.
  function automatic int macro_lane(input int m);
    return (LANES == 1) ? 0 : m % 2;
  endfunction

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

  // FORWARD BINS
  logic [LANES-1:0]       forward;
  logic [LANES-1:0]       ref_read;
  logic [LANES-1:0]       ref_write;
  logic [LANES-1:0][31:0] even_bin;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      forward[l]   = b_valid[l] & !b_tag[l][7];
      ref_read[l]  = forward[l] & !b_tag[l][1] & !b_index[l][0];
      ref_write[l] = forward[l] & b_tag[l][1] & b_index[l][0];
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (forward[l] && !b_index[l][0]) begin
        even_bin[l] <= {b_im[l], b_re[l]};
      end
    end
  end

  // REFERENCE MACRO
  // Lane 0 reads on even and writes on odd bins and lane 1, one cycle behind,
  // the other way round, so the single port serves both lanes.
  logic [LANES-1:0][63:0] ref_word;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ref_ce <= 1'b0;
      ref_we <= 1'b0;
    end else begin
      ref_ce <= |{ref_read, ref_write};
      ref_we <= |ref_write;
    end
  end

  if (LANES == 1) begin : g_one_lane_ref
    always_ff @(posedge gclk) begin
      ref_addr  <= {b_tag[0][6:3], b_index[0][3:1]};
      ref_wdata <= {b_im[0], b_re[0], even_bin[0]};
    end
  end else begin : g_two_lanes_ref
    always_ff @(posedge gclk) begin
      if (ref_read[0] || ref_write[0]) begin
        ref_addr <= {b_tag[0][6:3], b_index[0][3:1]};
      end else begin
        ref_addr <= {b_tag[1][6:3], b_index[1][3:1]};
      end
      if (ref_write[0]) begin
        ref_wdata <= {b_im[0], b_re[0], even_bin[0]};
      end else begin
        ref_wdata <= {b_im[1], b_re[1], even_bin[1]};
      end
    end
  end

  logic [1:0]       ref_return;
  logic [1:0]       ref_return_lane;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ref_return <= '0;
    end else begin
      ref_return <= {ref_return[0], |ref_read};
    end
  end

  if (LANES == 1) begin : g_one_lane_return
    assign ref_return_lane = '0;
  end else begin : g_two_lanes_return
    always_ff @(posedge gclk) begin
      ref_return_lane <= {ref_return_lane[0], ref_read[1]};
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (ref_return[1] && ref_return_lane[1] == 1'(l)) begin
        ref_word[l] <= ref_rdata;
      end
    end
  end

  // DELAY TO THE MERGE
  logic [LANES-1:0][2:0]  delay_valid;
  logic [LANES-1:0][3:0]  delay_index [3];
  logic [LANES-1:0][31:0] delay_bin [3];
  logic [LANES-1:0][7:0]  delay_tag [3];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        delay_valid[l] <= {delay_valid[l][1:0], forward[l]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    delay_index[0] <= b_index;
    delay_tag[0]   <= b_tag;
    for (int l = 0; l < LANES; l++) begin
      delay_bin[0][l] <= {b_im[l], b_re[l]};
    end
    for (int s = 1; s < 3; s++) begin
      delay_index[s] <= delay_index[s-1];
      delay_bin[s]   <= delay_bin[s-1];
      delay_tag[s]   <= delay_tag[s-1];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      merge_valid[l] = delay_valid[l][2];
      merge_ref[l]   = delay_tag[2][l][1];
      merge_a_re[l]  = delay_bin[2][l][15:0];
      merge_a_im[l]  = delay_bin[2][l][31:16];
      merge_r_re[l]  = delay_index[2][l][0] ? ref_word[l][47:32] : ref_word[l][15:0];
      merge_r_im[l]  = delay_index[2][l][0] ? ref_word[l][63:48] : ref_word[l][31:16];
    end
  end

  // NOISE OF THE TILE
  logic             dc_seen;
  logic [4:0]       q_wait;
  logic             q_bank;

  assign dc_seen = merge_valid[0] & merge_ref[0] & (delay_tag[2][0][6:3] == 4'd0) & (delay_index[2][0] == 4'd0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      q_wait <= '0;
      q_load <= 1'b0;
    end else begin
      q_load <= q_wait == 5'd1;
      if (dc_seen) begin
        q_wait <= 5'(Q_DELAY);
      end else if (q_wait != 5'd0) begin
        q_wait <= q_wait - 5'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (dc_seen) begin
      q_dc   <= merge_a_re[0][14:0];
      q_bank <= delay_tag[2][0][2];
    end
  end

  always_comb begin
    q_plane            = bank_plane[q_bank];
    q_cfg              = '0;
    q_cfg.shrink       = bank_shrink[q_bank];
    q_cfg.noise_scale  = {4{bank_scale[q_bank]}};
    q_cfg.noise_offset = {4{bank_offset[q_bank]}};
  end

  // MERGE TO ACCUMULATOR
  logic [LANES-1:0][READ_STAGE:1] stage_valid;
  logic [LANES-1:0][3:0]          stage_index [READ_STAGE+1];
  logic [LANES-1:0][6:0]          block_tag;
  logic [LANES-1:0][6:0]          decide_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        stage_valid[l] <= {stage_valid[l][READ_STAGE-1:1], merge_valid[l]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      stage_index[1][l] <= delay_index[2][l];
      if (merge_valid[l] && delay_index[2][l] == 4'd0) begin
        block_tag[l] <= delay_tag[2][l][6:0];
      end
    end
    for (int s = 2; s <= READ_STAGE; s++) begin
      stage_index[s] <= stage_index[s-1];
    end
  end

  // A lane's blocks are 16 cycles apart, so the tag taken at the merge input is
  // still that of a block when its first bin reaches the read stage.
  logic [LANES-1:0][6:0] decide_tag_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      decide_tag[l] = (stage_index[READ_STAGE][l] == 4'd0) ? block_tag[l] : decide_tag_q[l];
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (stage_valid[l][READ_STAGE] && stage_index[READ_STAGE][l] == 4'd0) begin
        decide_tag_q[l] <= block_tag[l];
      end
    end
  end

  logic [LANES-1:0]      decide;
  logic [LANES-1:0]      decide_read;
  logic [LANES-1:0][1:0] decide_macro;
  logic [LANES-1:0][6:0] decide_addr;
  logic                  decide_final;  // only lane 0 ends a bank

  // The macro of column k is that of its logical lane, k % 2, which is the
  // physical lane when there are two.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      decide[l]       = stage_valid[l][READ_STAGE];
      decide_read[l]  = decide[l] & !decide_tag[l][1];
      decide_macro[l] = {decide_tag[l][2], (LANES == 1) ? decide_tag[l][3] : 1'(l)};
      decide_addr[l]  = {decide_tag[l][6:4], stage_index[READ_STAGE][l]};
    end
    decide_final = decide_tag[0][0] & (decide_tag[0][6:3] == 4'd8) & (stage_index[READ_STAGE][0] == 4'd15);
  end

  // WRITE REPLAY
  // Stages 0 to 2 are the read, the read data and the sum.
  logic [LANES-1:0][2:0] replay_valid;
  logic [LANES-1:0]      replay_ref [3];
  logic                  replay_final [3];
  logic [LANES-1:0]      replay_bank [3];
  logic [LANES-1:0]      replay_parity [3];
  logic [LANES-1:0][1:0] replay_macro [3];
  logic [LANES-1:0][6:0] replay_addr [3];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      replay_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        replay_valid[l] <= {replay_valid[l][1:0], decide[l]};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      replay_ref[0][l]  <= decide_tag[l][1];
      replay_bank[0][l] <= decide_macro[l][1];
      replay_addr[0][l] <= decide_addr[l];
    end
    replay_final[0] <= decide_final;
    for (int s = 1; s < 3; s++) begin
      replay_ref[s]   <= replay_ref[s-1];
      replay_final[s] <= replay_final[s-1];
      replay_bank[s]  <= replay_bank[s-1];
      replay_addr[s]  <= replay_addr[s-1];
    end
  end

  // With two lanes the lane bit of the macro is the lane index and is not stored.
  if (LANES == 1) begin : g_one_lane_replay
    always_ff @(posedge gclk) begin
      replay_parity[0] <= decide_macro[0][0];
      for (int s = 1; s < 3; s++) begin
        replay_parity[s] <= replay_parity[s-1];
      end
    end
  end else begin : g_two_lanes_replay
    always_comb begin
      for (int s = 0; s < 3; s++) begin
        for (int l = 0; l < LANES; l++) begin
          replay_parity[s][l] = 1'(l);
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int l = 0; l < LANES; l++) begin
        replay_macro[s][l] = {replay_bank[s][l], replay_parity[s][l]};
      end
    end
  end

  // ACCUMULATOR READ DATA
  logic [LANES-1:0][39:0] lane_read;
  logic [LANES-1:0][16:0] merged_re_q;
  logic [LANES-1:0][16:0] merged_im_q;

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_read[l]   <= acc_read_data[replay_macro[1][l]][39:0];
      merged_re_q[l] <= merged_re[l];
      merged_im_q[l] <= merged_im[l];
    end
  end

  // SUM AND WRITE
  logic [LANES-1:0][19:0] old_re;
  logic [LANES-1:0][19:0] old_im;
  logic [LANES-1:0][19:0] new_re;
  logic [LANES-1:0][19:0] new_im;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      old_re[l] = replay_ref[2][l] ? 20'd0 : lane_read[l][19:0];
      old_im[l] = replay_ref[2][l] ? 20'd0 : lane_read[l][39:20];
      new_re[l] = old_re[l] + {{3{merged_re_q[l][16]}}, merged_re_q[l]};
      new_im[l] = old_im[l] + {{3{merged_im_q[l][16]}}, merged_im_q[l]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc_write_enable <= '0;
      bank_complete    <= '0;
    end else begin
      acc_write_enable <= '0;
      bank_complete    <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (replay_valid[l][2]) begin
          acc_write_enable[replay_macro[2][l]] <= 1'b1;
        end
      end
      if (replay_valid[0][2] && replay_final[2]) begin
        bank_complete[replay_bank[2][0]] <= 1'b1;
      end
    end
  end

  // Each macro is written by one lane only, so the word and address are held per lane.
  logic [LANES-1:0][39:0] write_word;
  logic [LANES-1:0][6:0]  write_addr;

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (replay_valid[l][2]) begin
        write_addr[l] <= replay_addr[2][l];
        write_word[l] <= {new_im[l], new_re[l]};
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      acc_write_addr[m] = write_addr[macro_lane(m)];
      acc_write_data[m] = {24'd0, write_word[macro_lane(m)]};
    end
  end

  // INVERSE READ
  // Gain bits 6, 9, 11 and 12 equal bits 2, 5, 3 and 8 in every entry of the
  // gain table, so they are not stored.
  function automatic logic [12:0] pack_gain(input logic [16:0] value);
    return {value[16:13], value[10], value[8:7], value[5:0]};
  endfunction

  function automatic logic [16:0] unpack_gain(input logic [12:0] packed_gain);
    return {packed_gain[12:9], packed_gain[7], packed_gain[3], packed_gain[8], packed_gain[5],
            packed_gain[7:6], packed_gain[2], packed_gain[5:0]};
  endfunction

  logic                    inverse_active;
  logic [INVERSE_BITS-1:0] inverse_count;
  logic                    inverse_bank;
  logic [12:0]             gain;
  logic                    lane1_request;
  logic [3:0]              lane1_count;
  logic [LANES-1:0]        inverse_request;
  logic [LANES-1:0][6:0]   inverse_addr;
  logic [LANES-1:0][1:0]   inverse_macro;

  // A second inverse job may start while the last reads of the first are in
  // flight, so the first flag, column, bank and gain travel with each read.
  // With two lanes, lane 1 reads exactly one cycle after lane 0 with the same
  // column group, bank and gain, so lane l takes them from stage s + l of lane
  // 0's delay lines instead of holding copies. Stage 4 of the first flag and
  // column is the output register.
  localparam int COLUMN_BITS = (LANES == 1) ? 4 : 3;  // bit 0 is the lane index with two lanes

  logic                   norm_first [4 + LANES];
  logic [COLUMN_BITS-1:0] norm_column [4 + LANES];
  logic                   norm_bank [1 + LANES];
  logic [12:0]            norm_gain [2 + LANES];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      inverse_active <= 1'b0;
    end else begin
      if (inv_start) begin
        inverse_active <= 1'b1;
      end else if (inverse_active && inverse_count == INVERSE_BITS'(INVERSE_BINS - 1)) begin
        inverse_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (inv_start) begin
      inverse_count <= '0;
      inverse_bank  <= inv_bank;
      case (inv_frames_m1)
        3'd0:    gain <= pack_gain(17'd65536);
        3'd1:    gain <= pack_gain(17'd32768);
        3'd2:    gain <= pack_gain(17'd21845);
        3'd3:    gain <= pack_gain(17'd16384);
        3'd4:    gain <= pack_gain(17'd13107);
        3'd5:    gain <= pack_gain(17'd10923);
        3'd6:    gain <= pack_gain(17'd9362);
        default: gain <= pack_gain(17'd8192);
      endcase
    end else if (inverse_active) begin
      inverse_count <= inverse_count + INVERSE_BITS'(1);
    end
  end

  // With two lanes, lane 0 reads its macro's columns 0, 2, 4, 6 and 8 in
  // address order, and lane 1 follows a cycle later with columns 1, 3, 5 and
  // 7. With one lane, the lane reads columns 0 to 8, each from the macro of
  // its logical lane.
  if (LANES == 1) begin : g_one_lane_inverse
    assign inverse_request[0] = inverse_active;
    assign inverse_addr[0]    = {inverse_count[7:5], inverse_count[3:0]};
    assign inverse_macro[0]   = {inverse_bank, inverse_count[4]};
  end else begin : g_two_lanes_inverse
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        lane1_request <= 1'b0;
      end else begin
        lane1_request <= inverse_request[0] & (inverse_count < 7'd64);
      end
    end

    // Lane 1 takes its column group and bank from stage 0 of lane 0's
    // normalisation delay line, which holds them one cycle later.
    always_ff @(posedge gclk) begin
      lane1_count <= inverse_count[3:0];
    end

    assign inverse_request[0] = inverse_active;
    assign inverse_request[1] = lane1_request;
    assign inverse_addr[0]    = inverse_count;
    assign inverse_addr[1]    = {norm_column[0], lane1_count};
    assign inverse_macro[0]   = {inverse_bank, 1'b0};
    assign inverse_macro[1]   = {norm_bank[0], 1'b1};
  end

  // ACCUMULATOR READ PORTS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc_read_enable <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        acc_read_enable[m] <= (decide_read[macro_lane(m)] & (decide_macro[macro_lane(m)] == 2'(m)))
                            | (inverse_request[macro_lane(m)] & (inverse_macro[macro_lane(m)] == 2'(m)));
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 4; m++) begin
      if (inverse_request[macro_lane(m)] && inverse_macro[macro_lane(m)] == 2'(m)) begin
        acc_read_addr[m] <= inverse_addr[macro_lane(m)];
      end else begin
        acc_read_addr[m] <= decide_addr[macro_lane(m)];
      end
    end
  end

  // NORMALISATION
  logic [LANES-1:0][3:0]  norm_valid;
  logic [LANES-1:0][19:0] norm_re;
  logic [LANES-1:0][19:0] norm_im;
  logic signed [25:0]     low_re [LANES];
  logic signed [25:0]     low_im [LANES];
  logic signed [25:0]     middle_re [LANES];
  logic signed [25:0]     middle_im [LANES];
  logic signed [24:0]     high_re [LANES];
  logic signed [24:0]     high_im [LANES];
  logic signed [36:0]     scaled_re [LANES];
  logic signed [36:0]     scaled_im [LANES];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      norm_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        norm_valid[l] <= {norm_valid[l][2:0], inverse_request[l]};
      end
    end
  end

  logic [COLUMN_BITS-1:0] column_start;

  if (LANES == 1) begin : g_one_lane_column
    assign column_start = {inverse_addr[0][6:4], inverse_macro[0][0]};
  end else begin : g_two_lanes_column
    assign column_start = inverse_addr[0][6:4];
  end

  always_ff @(posedge gclk) begin
    norm_first[0]  <= inverse_addr[0][3:0] == 4'd0;
    norm_column[0] <= column_start;
    norm_bank[0]   <= inverse_macro[0][1];
    norm_gain[0]   <= gain;
    for (int s = 1; s < 4 + LANES; s++) begin
      norm_first[s]  <= norm_first[s-1];
      norm_column[s] <= norm_column[s-1];
    end
    for (int s = 1; s < 1 + LANES; s++) begin
      norm_bank[s] <= norm_bank[s-1];
    end
    for (int s = 1; s < 2 + LANES; s++) begin
      norm_gain[s] <= norm_gain[s-1];
    end
  end

  // The bank is selected as the read data is registered, so the products start
  // from a register.
  if (LANES == 1) begin : g_one_lane_norm
    logic [1:0] norm_parity;  // lane bit of the macro read

    always_ff @(posedge gclk) begin
      norm_parity <= {norm_parity[0], inverse_macro[0][0]};
      norm_re[0]  <= acc_read_data[{norm_bank[1], norm_parity[1]}][19:0];
      norm_im[0]  <= acc_read_data[{norm_bank[1], norm_parity[1]}][39:20];
    end
  end else begin : g_two_lanes_norm
    always_ff @(posedge gclk) begin
      for (int l = 0; l < 2; l++) begin
        norm_re[l] <= acc_read_data[{norm_bank[1 + l], 1'(l)}][19:0];
        norm_im[l] <= acc_read_data[{norm_bank[1 + l], 1'(l)}][39:20];
      end
    end
  end

  // The gain is split into slices of 6, 6 and 5 bits, so that no product in
  // this stage is wider than 20 x 6.
  logic [16:0] scale_gain [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      scale_gain[l] = unpack_gain(norm_gain[2 + l]);
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      low_re[l]    <= $signed(norm_re[l]) * $signed({1'b0, scale_gain[l][5:0]});
      low_im[l]    <= $signed(norm_im[l]) * $signed({1'b0, scale_gain[l][5:0]});
      middle_re[l] <= $signed(norm_re[l]) * $signed({1'b0, scale_gain[l][11:6]});
      middle_im[l] <= $signed(norm_im[l]) * $signed({1'b0, scale_gain[l][11:6]});
      high_re[l]   <= $signed(norm_re[l]) * $signed({1'b0, scale_gain[l][16:12]});
      high_im[l]   <= $signed(norm_im[l]) * $signed({1'b0, scale_gain[l][16:12]});
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      scaled_re[l] = ((37'(high_re[l]) <<< 12) + (37'(middle_re[l]) <<< 6) + 37'(low_re[l]) + 37'sd32768) >>> 16;
      scaled_im[l] = ((37'(high_im[l]) <<< 12) + (37'(middle_im[l]) <<< 6) + 37'(low_im[l]) + 37'sd32768) >>> 16;
    end
  end

  function automatic logic [15:0] saturate(input logic signed [36:0] value);
    if (value > 37'sd32767) begin
      return 16'h7fff;
    end else if (value < -37'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      inv_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        inv_valid[l] <= norm_valid[l][3];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      inv_re[l] <= saturate(scaled_re[l]);
      inv_im[l] <= saturate(scaled_im[l]);
    end
  end

  if (LANES == 1) begin : g_one_lane_output
    assign inv_first[0]  = norm_first[4];
    assign inv_column[0] = norm_column[4];
  end else begin : g_two_lanes_output
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        inv_first[l]  = norm_first[4 + l];
        inv_column[l] = {norm_column[4 + l], 1'(l)};
      end
    end
  end

  // ACTIVITY
  assign active = (|b_valid) | (|delay_valid) | (|ref_return) | ref_ce | (q_wait != 5'd0) | q_load | (|stage_valid)
                | (|replay_valid) | (|acc_read_enable) | (|acc_write_enable) | (|bank_complete) | (|merged_valid)
                | inv_start | (|inverse_request) | (|norm_valid) | (|inv_valid);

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
      ref_port_single: assert (!(|ref_read && |ref_write) && $countones(ref_read) <= 1 && $countones(ref_write) <= 1);
      for (int l = 0; l < LANES; l++) begin
        // one read per macro and cycle, and the merge latency as planned
        assert (!(decide_read[l] && inverse_request[l] && decide_macro[l] == inverse_macro[l]));
        assert (merged_valid[l] == replay_valid[l][1]);
        // no read of an address with a write pending
        for (int s = 0; s < 3; s++) begin
          assert (!(decide_read[l] && replay_valid[l][s]
                    && replay_macro[s][l] == decide_macro[l] && replay_addr[s][l] == decide_addr[l]));
          assert (!(inverse_request[l] && replay_valid[l][s]
                    && replay_macro[s][l] == inverse_macro[l] && replay_addr[s][l] == inverse_addr[l]));
        end
      end
    end
  end

endmodule
