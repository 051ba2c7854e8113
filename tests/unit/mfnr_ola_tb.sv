`timescale 1ns/1ps

// Unit bench of the overlap-add and the output stream against the strip model's blocks.
module mfnr_ola_tb;
  import mfnr_pkg::*;

  localparam int MAX_TILES = 64;
  localparam int MAX_BEATS = 1024;
  localparam int TIMEOUT   = 200000;

  // SETTINGS
  // latency: cycles from a block issue to its first word; stride: cycles
  // between the words of a block on its lane; gap: cycles between issues;
  // stall: percent of cycles with the output not ready.
  int latency = 44;
  int stride  = 4;
  int gap     = 9;
  int stall   = 0;
  string cases = "build/unit/ola";

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN
  logic             tile_start = 1'b0;
  mfnr_tile_t       tile = '0;
  logic             tile_ready;
  logic             block_issue = 1'b0;
  logic             block_ready;
  logic [1:0]       in_valid = '0;
  logic [1:0][2:0]  in_pair = '0;
  logic [1:0][1:0]  in_group = '0;
  logic [1:0][63:0] in_even = '0;
  logic [1:0][63:0] in_odd = '0;
  logic [1:0]       ola_ce;
  logic [1:0]       ola_we;
  logic [1:0][7:0]  ola_addr;
  logic [1:0][63:0] ola_wdata;
  logic [1:0][63:0] ola_rdata;
  logic             out_valid;
  logic             out_ready;
  logic [31:0]      out_data;
  logic             out_last;
  logic [1:0]       out_user;
  logic [31:0]      m_axis_tdata;
  logic [1:0]       m_axis_tuser;
  logic             m_axis_tlast;
  logic             m_axis_tvalid;
  logic             m_axis_tready = 1'b0;

  mfnr_ola dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .tile_start  (tile_start),
    .tile        (tile),
    .tile_ready  (tile_ready),
    .block_issue (block_issue),
    .block_ready (block_ready),
    .in_valid    (in_valid),
    .in_pair     (in_pair),
    .in_group    (in_group),
    .in_even     (in_even),
    .in_odd      (in_odd),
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

  for (genvar m = 0; m < 2; m++) begin : g_macro
    mfnr_sram_256x64 u_ola (
      .clk   (clk),
      .ce    (ola_ce[m]),
      .we    (ola_we[m]),
      .addr  (ola_addr[m]),
      .wdata (ola_wdata[m]),
      .rdata (ola_rdata[m])
    );
  end

  mfnr_axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (rst_n),
    .scan_en       (1'b0),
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

  // CASES
  logic [31:0] tiles [MAX_TILES * 257];
  logic [34:0] beats [MAX_BEATS];
  logic [31:0] counts [2];

  function automatic logic [63:0] row_word(int t, int row, int group);
    logic [63:0] word;
    for (int s = 0; s < 4; s++) begin
      word[16*s +: 16] = tiles[t * 257 + 1 + 16 * row + 4 * group + s][15:0];
    end
    return word;
  endfunction

  // LANES
  // Each lane delivers its words in order, a word no earlier than its due cycle.
  int lane_due   [2][$];
  int lane_tile  [2][$];
  int lane_pair  [2][$];
  int lane_group [2][$];

  always @(negedge clk) begin
    for (int l = 0; l < 2; l++) begin
      in_valid[l] = 1'b0;
      if (lane_due[l].size() != 0 && lane_due[l][0] <= cycle) begin
        in_valid[l]  = 1'b1;
        in_pair[l]   = 3'(lane_pair[l][0]);
        in_group[l]  = 2'(lane_group[l][0]);
        in_even[l]   = row_word(lane_tile[l][0], 2 * lane_pair[l][0], lane_group[l][0]);
        in_odd[l]    = row_word(lane_tile[l][0], 2 * lane_pair[l][0] + 1, lane_group[l][0]);
        void'(lane_due[l].pop_front());
        void'(lane_tile[l].pop_front());
        void'(lane_pair[l].pop_front());
        void'(lane_group[l].pop_front());
      end
    end
  end

  // OUTPUT CHECK
  int received = 0;
  int errors = 0;
  int first_block_cycle = 0;

  always @(negedge clk) begin
    m_axis_tready = ($urandom_range(99) >= stall);
  end

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (received >= int'(counts[1])) begin
        $display("BENCH FAIL: beat %0d beyond the %0d expected", received, counts[1]);
        errors++;
      end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== beats[received]) begin
        if (errors < 10) begin
          $display("beat %0d: got user %0d last %0d data %08x, expected user %0d last %0d data %08x", received,
                   m_axis_tuser, m_axis_tlast, m_axis_tdata, beats[received][34:33], beats[received][32],
                   beats[received][31:0]);
        end
        errors++;
      end
      if (received == 0) begin
        first_block_cycle = cycle;
      end
      received++;
    end
  end

  // STIMULUS
  initial begin
    int tile_count;
    int start_cycle;
    int issue_cycles = 0;
    int first_issue = 0;
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/tiles.hex"}, tiles);
    $readmemh({cases, "/beats.hex"}, beats);
    $readmemh({cases, "/counts.hex"}, counts);
    tile_count = int'(counts[0]);

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    start_cycle = cycle;

    for (int t = 0; t < tile_count; t++) begin
      logic [31:0] header;
      header = tiles[t * 257];
      @(negedge clk);
      while (!tile_ready) begin
        @(negedge clk);
      end
      tile_start      = 1'b1;
      tile            = '0;
      tile.tile_row   = header[31:24];
      tile.tile_col   = header[23:20];
      tile.cols       = header[19:16];
      tile.rows       = header[15:8];
      tile.plane      = header[1:0];
      @(negedge clk);
      tile_start = 1'b0;
      for (int p = 0; p < 8; p++) begin
        while (!block_ready) begin
          @(negedge clk);
        end
        block_issue = 1'b1;
        if (p == 0) begin
          first_issue = cycle;
        end else if (p == 7) begin
          issue_cycles += cycle - first_issue;
        end
        for (int g = 0; g < 4; g++) begin
          lane_due[p % 2].push_back(cycle + latency + stride * g);
          lane_tile[p % 2].push_back(t);
          lane_pair[p % 2].push_back(p);
          lane_group[p % 2].push_back(g);
        end
        @(negedge clk);
        block_issue = 1'b0;
        repeat (gap - 1) @(negedge clk);
      end
    end

    while (received < int'(counts[1])) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);

    $display("FIGURE ola_cycles_per_tile %0d", (cycle - start_cycle) / tile_count);
    $display("FIGURE ola_issue_span %0d", issue_cycles / tile_count);
    if (received != int'(counts[1])) begin
      $display("BENCH FAIL: %0d of %0d beats received", received, counts[1]);
    end else if (errors != 0) begin
      $display("BENCH FAIL: %0d beats differ", errors);
    end else begin
      $display("%0d tiles, %0d beats", tile_count, received);
      $display("BENCH PASS");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (cycle == TIMEOUT) begin
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
