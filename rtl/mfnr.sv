// Multi-frame Wiener merge engine, top level.
module mfnr
  import mfnr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] s_axis_tdata,
  input  logic [5:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis, so the chain ports stay open here.
  assign scan_out = '0;

  // The macro maps serve one or two lanes only.
  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("LANES must be 1 or 2");
  end

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic core_port_rst_n;
  logic apb_port_rst_n;

  mfnr_reset_sync u_reset_sync_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n)
  );

  mfnr_reset_sync u_reset_sync_apb (
    .clk         (pclk),
    .rst_async_n (presetn),
    .scan_mode   (scan_mode),
    .rst_n       (apb_rst_n),
    .port_rst_n  (apb_port_rst_n)
  );

  // REGISTERS
  mfnr_cfg_t cfg_next;
  logic      cfg_next_valid;
  logic      cfg_take;
  logic      cfg_active;
  logic      tag_err;
  logic      tag_clear;

  mfnr_apb_regs u_apb_regs (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .port_prst_n    (apb_port_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_next       (cfg_next),
    .cfg_next_valid (cfg_next_valid),
    .cfg_take       (cfg_take),
    .cfg_active     (cfg_active),
    .tag_err        (tag_err),
    .tag_clear      (tag_clear)
  );

  // INPUT
  logic             beat_valid;
  logic             beat_ready;
  logic [3:0][11:0] beat_sample;
  logic [5:0]       beat_index;
  logic             beat_ref;
  logic             beat_last_frame;
  mfnr_tile_t       in_tile;
  logic [7:0]       in_shrink;
  logic [15:0]      in_scale;
  logic [15:0]      in_offset;

  mfnr_axis_in u_axis_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .cfg_next       (cfg_next),
    .cfg_next_valid (cfg_next_valid),
    .cfg_take       (cfg_take),
    .cfg_active     (cfg_active),
    .tag_err        (tag_err),
    .tag_clear      (tag_clear),
    .out_valid      (beat_valid),
    .out_ready      (beat_ready),
    .out_sample     (beat_sample),
    .out_beat       (beat_index),
    .out_ref        (beat_ref),
    .out_last_frame (beat_last_frame),
    .tile           (in_tile),
    .tile_shrink    (in_shrink),
    .tile_scale     (in_scale),
    .tile_offset    (in_offset)
  );

  // WINDOW
  logic                   head_valid;
  logic [2:0]             head_pair;
  logic                   head_ref;
  logic                   head_last_frame;
  logic                   win_issue;
  logic [LANES-1:0]       win_valid;
  logic [LANES-1:0]       win_first;
  logic [LANES-1:0][2:0]  win_pair;
  logic [LANES-1:0][15:0] win_re;
  logic [LANES-1:0][15:0] win_im;

  mfnr_window u_window (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (beat_valid),
    .in_ready        (beat_ready),
    .in_sample       (beat_sample),
    .in_beat         (beat_index),
    .in_ref          (beat_ref),
    .in_last_frame   (beat_last_frame),
    .head_valid      (head_valid),
    .head_pair       (head_pair),
    .head_ref        (head_ref),
    .head_last_frame (head_last_frame),
    .issue           (win_issue),
    .out_valid       (win_valid),
    .out_first       (win_first),
    .out_pair        (win_pair),
    .out_re          (win_re),
    .out_im          (win_im)
  );

  // SEQUENCER
  logic             a_select;
  logic [1:0]       bank_complete;
  logic             inv_start;
  logic             inv_bank;
  logic [2:0]       inv_frames_m1;
  logic [1:0][1:0]  bank_plane;
  logic [1:0][7:0]  bank_shrink;
  logic [1:0][15:0] bank_scale;
  logic [1:0][15:0] bank_offset;
  logic [1:0]       write_done;
  logic [1:0]       job_release;
  logic             job_valid;
  logic             job_ready;
  logic             job_select;
  logic             job_inverse;
  logic             job_bank;
  logic             job_ref;
  logic             job_last;
  logic             tile_ready;
  logic             tile_start;
  mfnr_tile_t       ola_tile;

  mfnr_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_pair       (head_pair),
    .head_ref        (head_ref),
    .head_last_frame (head_last_frame),
    .win_issue       (win_issue),
    .in_tile         (in_tile),
    .in_shrink       (in_shrink),
    .in_scale        (in_scale),
    .in_offset       (in_offset),
    .a_select        (a_select),
    .bank_complete   (bank_complete),
    .inv_start       (inv_start),
    .inv_bank        (inv_bank),
    .inv_frames_m1   (inv_frames_m1),
    .bank_plane      (bank_plane),
    .bank_shrink     (bank_shrink),
    .bank_scale      (bank_scale),
    .bank_offset     (bank_offset),
    .write_done      (write_done),
    .job_release     (job_release),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_select      (job_select),
    .job_inverse     (job_inverse),
    .job_bank        (job_bank),
    .job_ref         (job_ref),
    .job_last        (job_last),
    .tile_ready      (tile_ready),
    .tile_start      (tile_start),
    .tile            (ola_tile)
  );

  // PIPE A
  logic [LANES-1:0]       inv_valid;
  logic [LANES-1:0]       inv_first;
  logic [LANES-1:0][3:0]  inv_column;
  logic [LANES-1:0][15:0] inv_re;
  logic [LANES-1:0][15:0] inv_im;
  logic [LANES-1:0]       pa_in_valid;
  logic [LANES-1:0]       pa_in_first;
  logic [LANES-1:0][15:0] pa_in_re;
  logic [LANES-1:0][15:0] pa_in_im;
  logic [LANES-1:0][5:0]  pa_in_tag;
  logic [LANES-1:0]       pa_out_valid;
  logic [LANES-1:0][3:0]  pa_out_index;
  logic [LANES-1:0][15:0] pa_out_re;
  logic [LANES-1:0][15:0] pa_out_im;
  logic [LANES-1:0][5:0]  pa_out_tag;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pa_in_valid[l] = win_valid[l] | inv_valid[l];
      pa_in_first[l] = (win_valid[l] & win_first[l]) | (inv_valid[l] & inv_first[l]);
      pa_in_re[l]    = inv_valid[l] ? inv_re[l] : win_re[l];
      pa_in_im[l]    = inv_valid[l] ? inv_im[l] : win_im[l];
      pa_in_tag[l]   = inv_valid[l] ? {1'b1, a_select, inv_column[l]} : {1'b0, a_select, 1'b0, win_pair[l]};
    end
  end

  mfnr_fft_pipe u_pipe_a (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (pa_in_valid),
    .in_inverse (inv_valid),
    .in_split   (win_valid),
    .in_re      (pa_in_re),
    .in_im      (pa_in_im),
    .out_valid  (pa_out_valid),
    .out_index  (pa_out_index),
    .out_re     (pa_out_re),
    .out_im     (pa_out_im)
  );

  mfnr_block_tags #(
    .WIDTH (6)
  ) u_tags_a (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_first  (pa_in_first),
    .in_tag    (pa_in_tag),
    .out_valid (pa_out_valid),
    .out_index (pa_out_index),
    .out_tag   (pa_out_tag)
  );

  // SPLIT
  // There is a split for each logical lane, the pairs p % 2 = l. With one
  // lane, both take their blocks from lane 0 of pipe A.
  logic [1:0]       split_in_valid;
  logic [1:0]       split_valid;
  logic [1:0][3:0]  split_bin;
  logic [1:0][63:0] split_word;

  logic [1:0]       split_enable;
  logic [1:0]       split_clk;

  if (LANES == 1) begin : g_one_lane_split
    always_comb begin
      for (int l = 0; l < 2; l++) begin
        split_in_valid[l] = pa_out_valid[0] & !pa_out_tag[0][5] & (pa_out_tag[0][0] == 1'(l));
      end
    end
  end else begin : g_two_lanes_split
    always_comb begin
      for (int l = 0; l < 2; l++) begin
        split_in_valid[l] = pa_out_valid[l] & !pa_out_tag[l][5];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      split_enable[l] = split_in_valid[l] | split_valid[l] | !core_rst_n;
    end
  end

  mfnr_clock_gate u_gate_split0 (
    .clk         (clk),
    .enable      (split_enable[0]),
    .test_enable (scan_en),
    .gclk        (split_clk[0])
  );

  mfnr_clock_gate u_gate_split1 (
    .clk         (clk),
    .enable      (split_enable[1]),
    .test_enable (scan_en),
    .gclk        (split_clk[1])
  );

  mfnr_split u_split0 (
    .clk       (split_clk[0]),
    .rst_n     (core_rst_n),
    .in_valid  (split_in_valid[0]),
    .in_re     (pa_out_re[0]),
    .in_im     (pa_out_im[0]),
    .out_valid (split_valid[0]),
    .out_bin   (split_bin[0]),
    .out_word  (split_word[0])
  );

  mfnr_split u_split1 (
    .clk       (split_clk[1]),
    .rst_n     (core_rst_n),
    .in_valid  (split_in_valid[1]),
    .in_re     (pa_out_re[LANES-1]),
    .in_im     (pa_out_im[LANES-1]),
    .out_valid (split_valid[1]),
    .out_bin   (split_bin[1]),
    .out_word  (split_word[1])
  );

  // TRANSPOSE
  logic [1:0]             tr_ce;
  logic [1:0]             tr_we;
  logic [1:0][6:0]        tr_addr;
  logic [1:0][63:0]       tr_wdata;
  logic [1:0][63:0]       tr_rdata;
  logic                   block_ready;
  logic                   block_issue;
  logic [LANES-1:0]       pb_in_valid;
  logic [LANES-1:0]       pb_in_first;
  logic [LANES-1:0]       pb_in_inverse;
  logic [LANES-1:0][15:0] pb_in_re;
  logic [LANES-1:0][15:0] pb_in_im;
  logic [LANES-1:0][7:0]  pb_in_tag;

  mfnr_transpose u_transpose (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .split_valid (split_valid),
    .split_bin   (split_bin),
    .split_word  (split_word),
    .a_valid     (pa_out_valid),
    .a_index     (pa_out_index),
    .a_re        (pa_out_re),
    .a_im        (pa_out_im),
    .a_tag       (pa_out_tag),
    .write_done  (write_done),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_select  (job_select),
    .job_inverse (job_inverse),
    .job_bank    (job_bank),
    .job_ref     (job_ref),
    .job_last    (job_last),
    .job_release (job_release),
    .block_ready (block_ready),
    .block_issue (block_issue),
    .b_valid     (pb_in_valid),
    .b_first     (pb_in_first),
    .b_inverse   (pb_in_inverse),
    .b_re        (pb_in_re),
    .b_im        (pb_in_im),
    .b_tag       (pb_in_tag),
    .tr_ce       (tr_ce),
    .tr_we       (tr_we),
    .tr_addr     (tr_addr),
    .tr_wdata    (tr_wdata),
    .tr_rdata    (tr_rdata)
  );

  mfnr_sram_128x64 u_tr0 (
    .clk   (clk),
    .ce    (tr_ce[0]),
    .we    (tr_we[0]),
    .addr  (tr_addr[0]),
    .wdata (tr_wdata[0]),
    .rdata (tr_rdata[0])
  );

  mfnr_sram_128x64 u_tr1 (
    .clk   (clk),
    .ce    (tr_ce[1]),
    .we    (tr_we[1]),
    .addr  (tr_addr[1]),
    .wdata (tr_wdata[1]),
    .rdata (tr_rdata[1])
  );

  // PIPE B
  logic [LANES-1:0]       pb_out_valid;
  logic [LANES-1:0][3:0]  pb_out_index;
  logic [LANES-1:0][15:0] pb_out_re;
  logic [LANES-1:0][15:0] pb_out_im;
  logic [LANES-1:0][7:0]  pb_out_tag;

  mfnr_fft_pipe #(
    .SPLIT (1'b0)
  ) u_pipe_b (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (pb_in_valid),
    .in_inverse (pb_in_inverse),
    .in_split   ('0),
    .in_re      (pb_in_re),
    .in_im      (pb_in_im),
    .out_valid  (pb_out_valid),
    .out_index  (pb_out_index),
    .out_re     (pb_out_re),
    .out_im     (pb_out_im)
  );

  mfnr_block_tags #(
    .WIDTH (8)
  ) u_tags_b (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_first  (pb_in_first),
    .in_tag    (pb_in_tag),
    .out_valid (pb_out_valid),
    .out_index (pb_out_index),
    .out_tag   (pb_out_tag)
  );

  // MERGE AND ACCUMULATORS
  logic                   q_load;
  logic [14:0]            q_dc;
  logic [1:0]             q_plane;
  mfnr_cfg_t              q_cfg;
  logic [LANES-1:0]       merge_valid;
  logic [LANES-1:0]       merge_ref;
  logic [LANES-1:0][15:0] merge_a_re;
  logic [LANES-1:0][15:0] merge_a_im;
  logic [LANES-1:0][15:0] merge_r_re;
  logic [LANES-1:0][15:0] merge_r_im;
  logic [LANES-1:0]       merged_valid;
  logic [LANES-1:0][16:0] merged_re;
  logic [LANES-1:0][16:0] merged_im;
  logic                   ref_ce;
  logic                   ref_we;
  logic [6:0]             ref_addr;
  logic [63:0]            ref_wdata;
  logic [63:0]            ref_rdata;
  logic [3:0]             acc_read_enable;
  logic [3:0][6:0]        acc_read_addr;
  logic [3:0][63:0]       acc_read_data;
  logic [3:0]             acc_write_enable;
  logic [3:0][6:0]        acc_write_addr;
  logic [3:0][63:0]       acc_write_data;

  mfnr_merge u_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .q_load    (q_load),
    .dc        (q_dc),
    .plane     (q_plane),
    .cfg       (q_cfg),
    .in_valid  (merge_valid),
    .in_ref    (merge_ref),
    .a_re      (merge_a_re),
    .a_im      (merge_a_im),
    .r_re      (merge_r_re),
    .r_im      (merge_r_im),
    .out_valid (merged_valid),
    .m_re      (merged_re),
    .m_im      (merged_im)
  );

  mfnr_accum u_accum (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .b_valid          (pb_out_valid),
    .b_index          (pb_out_index),
    .b_re             (pb_out_re),
    .b_im             (pb_out_im),
    .b_tag            (pb_out_tag),
    .bank_plane       (bank_plane),
    .bank_shrink      (bank_shrink),
    .bank_scale       (bank_scale),
    .bank_offset      (bank_offset),
    .q_load           (q_load),
    .q_dc             (q_dc),
    .q_plane          (q_plane),
    .q_cfg            (q_cfg),
    .merge_valid      (merge_valid),
    .merge_ref        (merge_ref),
    .merge_a_re       (merge_a_re),
    .merge_a_im       (merge_a_im),
    .merge_r_re       (merge_r_re),
    .merge_r_im       (merge_r_im),
    .merged_valid     (merged_valid),
    .merged_re        (merged_re),
    .merged_im        (merged_im),
    .ref_ce           (ref_ce),
    .ref_we           (ref_we),
    .ref_addr         (ref_addr),
    .ref_wdata        (ref_wdata),
    .ref_rdata        (ref_rdata),
    .acc_read_enable  (acc_read_enable),
    .acc_read_addr    (acc_read_addr),
    .acc_read_data    (acc_read_data),
    .acc_write_enable (acc_write_enable),
    .acc_write_addr   (acc_write_addr),
    .acc_write_data   (acc_write_data),
    .bank_complete    (bank_complete),
    .inv_start        (inv_start),
    .inv_bank         (inv_bank),
    .inv_frames_m1    (inv_frames_m1),
    .inv_valid        (inv_valid),
    .inv_first        (inv_first),
    .inv_column       (inv_column),
    .inv_re           (inv_re),
    .inv_im           (inv_im)
  );

  mfnr_sram_128x64 u_ref (
    .clk   (clk),
    .ce    (ref_ce),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (ref_rdata)
  );

  mfnr_regfile_128x64 u_acc0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read_enable  (acc_read_enable[0]),
    .read_addr    (acc_read_addr[0]),
    .read_data    (acc_read_data[0]),
    .write_enable (acc_write_enable[0]),
    .write_addr   (acc_write_addr[0]),
    .write_data   (acc_write_data[0])
  );

  mfnr_regfile_128x64 u_acc1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read_enable  (acc_read_enable[1]),
    .read_addr    (acc_read_addr[1]),
    .read_data    (acc_read_data[1]),
    .write_enable (acc_write_enable[1]),
    .write_addr   (acc_write_addr[1]),
    .write_data   (acc_write_data[1])
  );

  mfnr_regfile_128x64 u_acc2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read_enable  (acc_read_enable[2]),
    .read_addr    (acc_read_addr[2]),
    .read_data    (acc_read_data[2]),
    .write_enable (acc_write_enable[2]),
    .write_addr   (acc_write_addr[2]),
    .write_data   (acc_write_data[2])
  );

  mfnr_regfile_128x64 u_acc3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .read_enable  (acc_read_enable[3]),
    .read_addr    (acc_read_addr[3]),
    .read_data    (acc_read_data[3]),
    .write_enable (acc_write_enable[3]),
    .write_addr   (acc_write_addr[3]),
    .write_data   (acc_write_data[3])
  );

  // OVERLAP-ADD
  logic [LANES-1:0]       row_valid;
  logic [LANES-1:0][2:0]  row_pair;
  logic [LANES-1:0][1:0]  row_group;
  logic [LANES-1:0][63:0] row_even;
  logic [LANES-1:0][63:0] row_odd;
  logic [1:0]             ola_ce;
  logic [1:0]             ola_we;
  logic [1:0][7:0]        ola_addr;
  logic [1:0][63:0]       ola_wdata;
  logic [1:0][63:0]       ola_rdata;
  logic                   out_valid;
  logic                   out_ready;
  logic [31:0]            out_data;
  logic                   out_last;
  logic [1:0]             out_user;

  mfnr_row_pack u_row_pack (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pb_out_valid),
    .in_index  (pb_out_index),
    .in_re     (pb_out_re),
    .in_im     (pb_out_im),
    .in_tag    (pb_out_tag),
    .out_valid (row_valid),
    .out_pair  (row_pair),
    .out_group (row_group),
    .out_even  (row_even),
    .out_odd   (row_odd)
  );

  mfnr_ola u_ola (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tile_start  (tile_start),
    .tile        (ola_tile),
    .tile_ready  (tile_ready),
    .block_issue (block_issue),
    .block_ready (block_ready),
    .in_valid    (row_valid),
    .in_pair     (row_pair),
    .in_group    (row_group),
    .in_even     (row_even),
    .in_odd      (row_odd),
    .ola_ce      (ola_ce),
    .ola_we      (ola_we),
    .ola_addr    (ola_addr),
    .ola_wdata   (ola_wdata),
    .ola_rdata   (ola_rdata),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .out_user    (out_user)
  );

  mfnr_sram_256x64 u_ola0 (
    .clk   (clk),
    .ce    (ola_ce[0]),
    .we    (ola_we[0]),
    .addr  (ola_addr[0]),
    .wdata (ola_wdata[0]),
    .rdata (ola_rdata[0])
  );

  mfnr_sram_256x64 u_ola1 (
    .clk   (clk),
    .ce    (ola_ce[1]),
    .we    (ola_we[1]),
    .addr  (ola_addr[1]),
    .wdata (ola_wdata[1]),
    .rdata (ola_rdata[1])
  );

  // OUTPUT
  mfnr_axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .in_valid      (out_valid),
    .in_ready      (out_ready),
    .in_data       (out_data),
    .in_last       (out_last),
    .in_user       (out_user),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
