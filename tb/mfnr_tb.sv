`timescale 1ns/1ps

// Self-checking top-level testbench of the merge engine against the reference model's cases.
module mfnr_tb;

  // CASE LIMITS
  localparam int MAX_STRIPS    = 64;
  localparam int MAX_IN_BEATS  = 65536;
  localparam int MAX_OUT_BEATS = 16384;

  // RUN LIMITS
  localparam int QUIET_LIMIT = 40000;  // clk cycles without a stream transfer
  localparam int ERROR_LIMIT = 20;
  localparam int POLL_LIMIT  = 5000;   // STATUS reads while waiting for one state
  localparam int FILL_TILES  = 8;      // tiles left out of the throughput figure
  localparam int DRAIN_LIMIT = 4000;   // clk cycles for the block to finish all it can after the input stops

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_SET    = 8'h08;  // FRAMES, GEOMETRY, SHRINK, NOISE0 to NOISE3

  localparam logic [31:0] BUSY        = 32'h0000_0001;
  localparam logic [31:0] QUEUED      = 32'h0000_0002;
  localparam logic [31:0] ACTIVE      = 32'h0000_0004;
  localparam logic [31:0] TAG_ERR     = 32'h0000_0100;
  localparam logic [31:0] COMMIT_ERR  = 32'h0000_0200;
  localparam logic [31:0] STATUS_BITS = 32'h0000_0307;

  function automatic logic [31:0] set_mask(int index);
    case (index)
      0:       return 32'h0000_0007;
      1:       return 32'h0000_FF0F;
      2:       return 32'h0000_00FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] set_reset_value(int index);
    case (index)
      0:       return 32'h0000_0007;
      1:       return 32'h0000_BF0F;
      2:       return 32'h0000_0010;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // CLOCKS AND RESETS
  realtime clk_period  = 0.8888;
  realtime pclk_period = 10.0;
  realtime pclk_start  = 3.1;
  bit      clocks_on   = 1'b0;
  realtime clk_pause   = 0;  // clk stays low this much longer after its next falling edge
  realtime pclk_delay  = 0;  // the next low phase of pclk is this much longer

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_period / 2) clk = 1'b1;
      #(clk_period / 2) clk = 1'b0;
      if (clk_pause > 0) begin
        #(clk_pause);
        clk_pause = 0;
      end
    end
  end

  initial begin
    wait (clocks_on);
    #(pclk_start);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2) pclk = 1'b0;
      #(pclk_period / 2 + pclk_delay);
      pclk_delay = 0;
    end
  end

  // DESIGN PORTS
  logic [63:0] s_axis_tdata  = '0;
  logic [5:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        apb_psel      = 1'b0;
  logic        apb_penable   = 1'b0;
  logic        apb_pwrite    = 1'b0;
  logic [7:0]  apb_paddr     = '0;
  logic [31:0] apb_pwdata    = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en       = 1'b0;
  logic        scan_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  mfnr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VERDICT
  int    error_count = 0;
  string first_error = "";

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    if (first_error == "") first_error = message;
    if (error_count <= ERROR_LIMIT) $display("%0.3f ns: ERROR %s", $realtime, message);
  endfunction

  always @(posedge clk) begin
    if (error_count >= ERROR_LIMIT) finish_run();
  end

  // RANDOM NUMBERS
  // A private generator keeps the stimulus of a run the same under every simulator seed.
  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  // CASE DATA
  logic [71:0] in_beats  [MAX_IN_BEATS];   // {0, tlast, tuser, tdata}
  logic [35:0] out_beats [MAX_OUT_BEATS];  // {0, tlast, tuser, tdata}
  logic [31:0] set_words [MAX_STRIPS * 7];
  logic [31:0] meta_words [3];

  int strip_count = 0;
  int strip_frames     [MAX_STRIPS];
  int strip_cols       [MAX_STRIPS];
  int strip_rows       [MAX_STRIPS];
  int strip_in_first   [MAX_STRIPS];
  int strip_in_count   [MAX_STRIPS];
  int strip_out_first  [MAX_STRIPS];
  int strip_out_count  [MAX_STRIPS];
  int strip_tile_first [MAX_STRIPS];

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    string folder;
    int in_total;
    int out_total;
    int in_sum;
    int out_sum;
    int tile_sum;

    folder = {"tests/cases/", name, "/"};
    require_file({folder, "meta.hex"});
    require_file({folder, "config.hex"});
    require_file({folder, "input.hex"});
    require_file({folder, "output.hex"});

    $readmemh({folder, "meta.hex"}, meta_words);
    strip_count = int'(meta_words[0]);
    in_total = int'(meta_words[1]);
    out_total = int'(meta_words[2]);
    if (strip_count < 1 || strip_count > MAX_STRIPS || in_total < 1 || in_total > MAX_IN_BEATS
        || out_total > MAX_OUT_BEATS) begin
      fail($sformatf("case %s has sizes the bench cannot hold: %0d strips, %0d input beats, %0d output beats",
                     name, strip_count, in_total, out_total));
      finish_run();
    end

    // Fill with a value that no line can hold, to find a short file.
    for (int i = 0; i < in_total; i++) in_beats[i] = {1'b1, 71'h0};
    for (int i = 0; i < out_total; i++) out_beats[i] = {1'b1, 35'h0};
    $readmemh({folder, "config.hex"}, set_words);
    $readmemh({folder, "input.hex"}, in_beats);
    $readmemh({folder, "output.hex"}, out_beats);
    for (int i = 0; i < in_total; i++) begin
      if (in_beats[i][71] !== 1'b0) begin
        fail($sformatf("case %s: input.hex holds fewer than %0d beats", name, in_total));
        finish_run();
      end
    end
    for (int i = 0; i < out_total; i++) begin
      if (out_beats[i][35] !== 1'b0) begin
        fail($sformatf("case %s: output.hex holds fewer than %0d beats", name, out_total));
        finish_run();
      end
    end

    // Strip sizes follow from each strip's set.
    in_sum = 0;
    out_sum = 0;
    tile_sum = 0;
    for (int s = 0; s < strip_count; s++) begin
      strip_frames[s] = int'(set_words[7 * s][2:0]) + 1;
      strip_cols[s] = int'(set_words[7 * s + 1][3:0]);
      strip_rows[s] = int'(set_words[7 * s + 1][15:8]);
      strip_in_first[s] = in_sum;
      strip_in_count[s] = (strip_cols[s] + 1) * (strip_rows[s] + 1) * strip_frames[s] * 64;
      strip_out_first[s] = out_sum;
      strip_out_count[s] = strip_cols[s] * strip_rows[s] * 32;
      strip_tile_first[s] = tile_sum;
      in_sum += strip_in_count[s];
      out_sum += strip_out_count[s];
      tile_sum += (strip_cols[s] + 1) * (strip_rows[s] + 1);
    end
    if (in_sum != in_total || out_sum != out_total) begin
      fail($sformatf("case %s: the strip sets give %0d input and %0d output beats, meta.hex %0d and %0d",
                     name, in_sum, out_sum, in_total, out_total));
      finish_run();
    end
    $display("case %s: %0d strips, %0d input beats, %0d output beats", name, strip_count, in_total, out_total);
  endtask

  // RESET TRACKING
  // The internal reset of a domain follows its pin by two rising edges in both directions. A port is
  // checked in the cycle that ends at an edge when the pin was low two edges before it. Both
  // histories start high, since a random start state says nothing about the first two cycles.
  logic [1:0] core_history = 2'b11;  // rst_n at the last two clk edges, newest in bit 0
  logic [1:0] apb_history  = 2'b11;  // presetn at the last two pclk edges

  wire core_window    = !core_history[1];
  wire core_disturbed = !rst_n || !core_history[0] || !core_history[1];
  wire core_release   = rst_n && core_history[0] && !core_history[1];
  wire apb_window     = !apb_history[1];
  wire apb_disturbed  = !presetn || !apb_history[0] || !apb_history[1];
  wire apb_release    = presetn && apb_history[0] && !apb_history[1];

  always @(posedge clk) core_history <= {core_history[0], rst_n};
  always @(posedge pclk) apb_history <= {apb_history[0], presetn};

  longint clk_cycle = 0;
  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // HANDSHAKES IN RESET
  longint pclk_edges            = 0;
  longint pclk_edges_at_release = -1;
  bit     pclk_before_cycle     = 1'b1;
  bit     fetch_watched         = 1'b0;  // set by a test while no commit is in flight
  bit     input_closed          = 1'b0;  // set by a test while no set can have reached the core
  bit     input_closed_reported = 1'b0;

  always @(posedge pclk) pclk_edges <= pclk_edges + 1;

  always @(posedge clk) begin
    if (core_window) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not low while the core reset is in effect");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low while the core reset is in effect");
    end else if (!core_disturbed) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid is unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tuser, m_axis_tdata})) begin
        fail("m_axis_tdata, tuser or tlast is unknown while m_axis_tvalid is high");
      end
    end

    // With no commit in flight, the set is fetched from the pclk side after the release, so it
    // cannot arrive before a pclk edge.
    if (fetch_watched && !core_window && s_axis_tready === 1'b1 && !pclk_before_cycle) begin
      fail("s_axis_tready rose after rst_n before the configuration could have arrived");
    end
    if (input_closed && !core_disturbed && s_axis_tready === 1'b1 && !input_closed_reported) begin
      fail("s_axis_tready rose with no set committed since the APB reset");
      input_closed_reported = 1'b1;
    end
    if (core_release) pclk_edges_at_release = pclk_edges;
    pclk_before_cycle = pclk_edges != pclk_edges_at_release;
  end

  always @(posedge pclk) begin
    if (apb_window) begin
      if (apb_pready !== 1'b0) fail("apb_pready is not low while the APB reset is in effect");
    end else if (!apb_disturbed && $isunknown(apb_pready)) begin
      fail("apb_pready is unknown");
    end
  end

  // INPUT STREAM
  int     drive_strips [$];
  int     drive_position = 0;
  int     drive_stop     = -1;  // position of the strip's next beat at which the driver stops offering
  bit     drive_restart  = 1'b0;
  int     stall_percent  = 0;
  longint beats_accepted = 0;
  longint last_transfer  = 0;
  longint last_input     = 0;
  longint tile_starts [$];
  int     break_requests  = 0;    // beats still to be sent with a broken rule
  bit     break_offered   = 1'b0;
  longint breaks_accepted = 0;
  longint break_edges [$];        // clk edge of each broken beat taken, counted as clk_cycle counts
  realtime break_time     = 0;    // time of the clk edge that took the last broken beat
  bit     idle_tags_wrong = 1'b0; // every tag wrong on the port while no beat is offered

  always @(posedge clk) begin
    bit holding;
    int strip;
    logic [71:0] beat;

    holding = s_axis_tvalid && !s_axis_tready;
    if (drive_restart) begin
      drive_restart = 1'b0;
      holding = 1'b0;
      break_offered = 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      if (break_offered) begin
        break_offered = 1'b0;
        breaks_accepted++;
        break_edges.push_back(clk_cycle + 1);
        break_time = $realtime;
      end
      strip = drive_strips[0];
      if (drive_position % (strip_frames[strip] * 64) == 0) tile_starts.push_back(clk_cycle);
      beats_accepted++;
      last_transfer = clk_cycle;
      last_input = clk_cycle;
      drive_position++;
      if (drive_position == strip_in_count[strip]) begin
        void'(drive_strips.pop_front());
        drive_position = 0;
      end
    end

    if (!holding) begin
      if (drive_strips.size() != 0 && drive_position != drive_stop && random_below(100) >= stall_percent) begin
        beat = in_beats[strip_in_first[drive_strips[0]] + drive_position];
        // A reserved bit breaks a rule without changing the samples.
        if (break_requests > 0) begin
          beat[15] = 1'b1;
          break_requests--;
          break_offered = 1'b1;
        end
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat[63:0];
        s_axis_tuser <= beat[69:64];
        s_axis_tlast <= beat[70];
      end else begin
        s_axis_tvalid <= 1'b0;
        if (idle_tags_wrong && drive_strips.size() != 0) begin
          beat = in_beats[strip_in_first[drive_strips[0]] + drive_position];
          s_axis_tdata <= beat[63:0] | 64'h8000_0000_0000_8000;
          s_axis_tuser <= beat[69:64] ^ 6'b10_0001;
          s_axis_tlast <= !beat[70];
        end
      end
    end
  end

  // OUTPUT STREAM
  int     expect_strips [$];
  int     expect_position    = 0;
  int     backpressure_percent = 0;
  bit     output_held        = 1'b0;
  longint beats_checked      = 0;
  longint beats_discarded    = 0;
  longint block_cycles [$];
  int     block_tiles [$];

  always @(posedge clk) begin
    int strip;
    int block;
    logic [35:0] expected;
    logic [35:0] seen;

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      last_transfer = clk_cycle;
      if (core_disturbed) begin
        beats_discarded++;
      end else if (expect_strips.size() == 0) begin
        fail($sformatf("output beat %0d arrived with no beat expected", beats_checked));
        beats_checked++;
      end else begin
        strip = expect_strips[0];
        block = expect_position / 32;
        expected = out_beats[strip_out_first[strip] + expect_position];
        seen = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
        if (seen !== expected) begin
          fail($sformatf("strip %0d block %0d beat %0d: got last %b user %0d data %08h, expected last %b user %0d data %08h",
                         strip, block, expect_position % 32, seen[34], seen[33:32], seen[31:0],
                         expected[34], expected[33:32], expected[31:0]));
        end
        if (m_axis_tlast === 1'b1) begin
          block_cycles.push_back(clk_cycle);
          block_tiles.push_back(strip_tile_first[strip] + (block / strip_cols[strip] + 1) * (strip_cols[strip] + 1)
                                + block % strip_cols[strip] + 1);
        end
        beats_checked++;
        expect_position++;
        if (expect_position == strip_out_count[strip]) begin
          void'(expect_strips.pop_front());
          expect_position = 0;
        end
      end
    end
    m_axis_tready <= !output_held && random_below(100) >= backpressure_percent;
  end

  // A beat offered and not taken holds until it is taken.
  bit          output_waiting = 1'b0;
  logic [34:0] output_offered = '0;

  always @(posedge clk) begin
    if (output_waiting && !core_disturbed) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell before the beat was taken");
      end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== output_offered) begin
        fail("m_axis_tdata, tuser or tlast changed before the beat was taken");
      end
    end
    output_waiting <= m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1 && !core_disturbed;
    output_offered <= {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  // WATCHDOG
  longint cycle_limit = 2000000;

  always @(posedge clk) begin
    if (clk_cycle - last_transfer > QUIET_LIMIT) begin
      fail($sformatf("no stream transfer for %0d cycles, %0d input strips and %0d output strips outstanding",
                     QUIET_LIMIT, drive_strips.size(), expect_strips.size()));
      finish_run();
    end
    if (clk_cycle > cycle_limit) begin
      fail($sformatf("run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // STREAM CONTROL
  // Tests change the queues at a falling edge, clear of the processes at the rising edge.
  task automatic queue_strip(int strip);
    @(negedge clk);
    drive_strips.push_back(strip);
    expect_strips.push_back(strip);
  endtask

  // Only while the core reset is in effect, where a beat may be withdrawn.
  task automatic drop_streams();
    @(negedge clk);
    drive_strips.delete();
    drive_position = 0;
    drive_restart = 1'b1;
    expect_strips.delete();
    expect_position = 0;
  endtask

  task automatic wait_streams_done();
    while (drive_strips.size() != 0 || expect_strips.size() != 0) @(negedge clk);
  endtask

  task automatic wait_beats_accepted(longint count);
    while (beats_accepted < count) @(negedge clk);
  endtask

  task automatic wait_beats_checked(longint count);
    while (beats_checked < count) @(negedge clk);
  endtask

  // APB MASTER
  // Called at a rising pclk edge. Outputs change a tenth of a cycle after the edge and inputs are
  // taken at the edge. An access that the APB reset holds up is abandoned at the first edge after
  // presetn rises, as a master in the same reset domain would do.
  longint write_clk_count = 0;  // clk edges before the pclk edge that completed the last write
  int     write_count     = 0;

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    bit reset_met;

    #(0.1 * pclk_period);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge pclk);
    #(0.1 * pclk_period);
    apb_penable = 1'b1;

    reset_met = 1'b0;
    done = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1 && !apb_window) begin
        done = 1'b1;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if (write) begin
          write_clk_count = clk_cycle;
          write_count++;
        end
        if ($isunknown(apb_pslverr) || !write && $isunknown(apb_prdata)) begin
          fail($sformatf("APB access to %02h completed with unknown apb_prdata or apb_pslverr", address));
        end
        break;
      end
      reset_met |= apb_disturbed;
      if (!reset_met) begin
        fail($sformatf("APB access to %02h was not completed in its first access cycle", address));
        break;
      end
      if (presetn) break;
    end
    #(0.1 * pclk_period);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A master that holds its access until it sees apb_pready high, through an APB reset as well.
  // Gives the pclk edges that released the reset and completed the write, as pclk_edges counts them.
  task automatic apb_write_held(input logic [7:0] address, input logic [31:0] wdata,
                                output longint release_edge, output longint done_edge);
    #(0.1 * pclk_period);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(0.1 * pclk_period);
    apb_penable = 1'b1;

    release_edge = -1;
    done_edge = -1;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      @(posedge pclk);
      if (apb_release) release_edge = pclk_edges;
      if (apb_pready === 1'b1 && !apb_window) begin
        done_edge = pclk_edges;
        write_clk_count = clk_cycle;
        write_count++;
        if (apb_pslverr !== 1'b0) fail($sformatf("held write to %02h ended with apb_pslverr %b", address, apb_pslverr));
        break;
      end
    end
    if (done_edge < 0) fail($sformatf("held write to %02h never saw apb_pready", address));
    #(0.1 * pclk_period);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit done;

    @(posedge pclk);
    apb_access(1'b1, address, data, rdata, slverr, done);
    if (!done) fail($sformatf("write to %02h was cut off", address));
    else if (slverr) fail($sformatf("write to %02h ended with apb_pslverr", address));
  endtask

  task automatic apb_read(logic [7:0] address, output logic [31:0] data);
    bit slverr;
    bit done;

    @(posedge pclk);
    apb_access(1'b0, address, 32'h0, data, slverr, done);
    if (!done) fail($sformatf("read of %02h was cut off", address));
    else if (slverr) fail($sformatf("read of %02h ended with apb_pslverr", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
    if ((status & ~STATUS_BITS) != 0) fail($sformatf("STATUS reads %08h, with reserved bits set", status));
  endtask

  // Status bits from the core lag it by up to three pclk cycles.
  task automatic read_status_settled(output logic [31:0] status);
    repeat (4) @(posedge pclk);
    read_status(status);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] status;
    int polls;

    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS stayed at %08h while waiting for %s", status, what));
        finish_run();
      end
    end while ((status & mask) != value);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;

    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic check_reset_values(string what);
    logic [31:0] data;

    check_register(ADDR_CTRL, 32'h0, what);
    for (int i = 0; i < 7; i++) check_register(ADDR_SET + 8'(4 * i), set_reset_value(i), what);
    read_status_settled(data);
    if ((data & COMMIT_ERR) != 0) fail($sformatf("%s: STATUS.COMMIT_ERR is set", what));
    if ((data & BUSY) != 0) fail($sformatf("%s: STATUS.BUSY is set", what));
  endtask

  // SOFTWARE
  task automatic program_set(int strip);
    for (int i = 0; i < 7; i++) apb_write(ADDR_SET + 8'(4 * i), set_words[7 * strip + i]);
  endtask

  task automatic commit();
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic software(int first, int last);
    for (int s = first; s <= last; s++) begin
      program_set(s);
      wait_status(BUSY | QUEUED, 32'h0, POLL_LIMIT, "BUSY and QUEUED to clear before a commit");
      commit();
    end
  endtask

  task automatic check_final_status(bit tag_error_expected);
    logic [31:0] status;

    read_status_settled(status);
    if (((status & TAG_ERR) != 0) != tag_error_expected) begin
      fail($sformatf("STATUS.TAG_ERR is %0d at the end, expected %0d", (status & TAG_ERR) != 0, tag_error_expected));
    end
    if ((status & COMMIT_ERR) != 0) fail("STATUS.COMMIT_ERR is set at the end");
  endtask

  // RESET PULSES
  // Pins change a fraction of a cycle after an edge, so no edge samples them as they move.
  task automatic pulse_rst_n();
    @(posedge clk);
    #(0.3 * clk_period) rst_n = 1'b0;
    #(8 * clk_period) rst_n = 1'b1;
  endtask

  task automatic pulse_presetn();
    @(posedge pclk);
    #(0.3 * pclk_period) presetn = 1'b0;
    #(4 * pclk_period) presetn = 1'b1;
  endtask

  // Called during a reset, these return at the edge that releases it.
  task automatic wait_core_release();
    while (!rst_n || core_history != 2'b11) begin
      @(posedge clk);
      if (core_release) break;
    end
  endtask

  task automatic wait_apb_release();
    while (!presetn || apb_history != 2'b11) begin
      @(posedge pclk);
      if (apb_release) break;
    end
  endtask

  task automatic power_on();
    logic [31:0] status;

    fork
      begin
        #(60.0 + 0.3 * clk_period) rst_n = 1'b1;
        wait_core_release();
      end
      begin
        #(61.7) presetn = 1'b1;
        wait_apb_release();
      end
    join
    last_transfer = clk_cycle;
    check_reset_values("after power-on");
    read_status(status);
    if (status != 0) fail($sformatf("STATUS reads %08h after power-on", status));
  endtask

  task automatic finish_streams();
    wait_streams_done();
    repeat (400) @(posedge clk);
  endtask

  // TAG_ERR CLEAR
  // Times are counted from the pclk edge that completes the clear's write, in clk edges after it.
  localparam int BREAK_LIMIT = 20000;  // clk cycles for a broken beat to be taken

  task automatic wait_breaks_taken(longint target);
    for (int i = 0; i < BREAK_LIMIT && breaks_accepted < target; i++) @(negedge clk);
    if (breaks_accepted < target) begin
      fail("a beat with a broken rule was not taken");
      finish_run();
    end
  endtask

  // Marks the next beats on offer of a running stream.
  task automatic send_breaks(int count);
    longint target;

    @(negedge clk);
    target = breaks_accepted + count;
    break_requests += count;
    wait_breaks_taken(target);
  endtask

  // The input stops at a beat inside a frame, and release_beats then offers a few beats at a time.
  // The block keeps s_axis_tready high while it waits, so each beat is taken one edge after it is
  // offered.
  task automatic hold_input();
    int ready_cycles;

    @(negedge clk);
    drive_stop = drive_position + 1;
    while (s_axis_tvalid || drive_position != drive_stop) @(negedge clk);
    ready_cycles = 0;
    for (int i = 0; i < BREAK_LIMIT && ready_cycles < 16; i++) begin
      @(negedge clk);
      ready_cycles = s_axis_tready === 1'b1 ? ready_cycles + 1 : 0;
    end
    if (ready_cycles < 16) fail("s_axis_tready stayed low with the input held inside a frame");
  endtask

  function automatic void release_beats(int count, int broken);
    break_requests = broken;
    drive_stop = drive_position + count;
  endfunction

  task automatic take_breaks(int count);
    longint target;

    @(negedge clk);
    target = breaks_accepted + count;
    release_beats(count, count);
    wait_breaks_taken(target);
  endtask

  function automatic int clear_read_edges();
    int edges;

    edges = int'($ceil(5.0 * clk_period / pclk_period));
    return edges > 3 ? edges : 3;
  endfunction

  // Called as the clear's write returns. The read's setup phase starts at the first pclk edge that
  // is at least 5 clk and 3 pclk cycles after the write.
  task automatic read_status_after_clear(output logic [31:0] status);
    repeat (clear_read_edges() - 1) @(posedge pclk);
    read_status(status);
  endtask

  task automatic clear_tag_err(output logic [31:0] status);
    apb_write(ADDR_STATUS, TAG_ERR);
    read_status_after_clear(status);
  endtask

  task automatic expect_tag_err(bit expected, string what);
    logic [31:0] status;

    read_status_settled(status);
    if (((status & TAG_ERR) != 0) != expected) begin
      fail($sformatf("%s: STATUS.TAG_ERR is %0d, expected %0d", what, !expected, expected));
    end
  endtask

  // One break for each trial, at a clk edge that moves across the clear's window from trial to
  // trial. The first pass sets the flag before each clear, the second leaves it as the last trial
  // left it. Breaks before one edge must be cleared and breaks at or after it kept, and that edge
  // must be 2 to 4 clk cycles after the write.
  task automatic sweep_clear_window(int span, string what);
    bit cleared [int];
    bit kept [int];
    int lead;
    int offset;
    int threshold;
    int last_cleared;
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    bit done;

    lead = int'($floor(2.0 * pclk_period / clk_period)) - 3;
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < span; step++) begin
        if (pass == 0) take_breaks(1);
        break_edges.delete();
        @(posedge pclk);
        fork
          apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
          begin
            repeat (lead + step) @(negedge clk);
            release_beats(1, 1);
          end
        join
        wait_breaks_taken(breaks_accepted + longint'(1 - break_edges.size()));
        if (!done) fail($sformatf("%s: a clear of STATUS.TAG_ERR was not completed", what));
        offset = int'(break_edges[0] - write_clk_count);
        read_status_settled(status);
        if ((status & TAG_ERR) != 0) kept[offset] = 1'b1;
        else cleared[offset] = 1'b1;
      end
    end

    // Either set may be empty on a faulty design, and the messages then say so.
    if (kept.num() == 0) begin
      fail($sformatf("%s: all %0d breaks around a clear were cleared, none kept", what, 2 * span));
    end else begin
      threshold = 1000;
      foreach (kept[o]) if (o < threshold) threshold = o;
      foreach (cleared[o]) begin
        if (o >= threshold) begin
          fail($sformatf("%s: a break %0d clk cycles after a clear's write was cleared, one at %0d cycles was kept",
                         what, o, threshold));
        end
      end
      if (threshold < 2 || threshold > 4) begin
        fail($sformatf("%s: the first break that a clear keeps is %0d clk cycles after its write, outside 2 to 4",
                       what, threshold));
      end
    end
    if (cleared.num() == 0) fail($sformatf("%s: all %0d breaks around a clear were kept, none cleared", what, 2 * span));
    for (int o = 0; o <= 6; o++) begin
      if (!cleared.exists(o) && !kept.exists(o)) fail($sformatf("%s: no trial had its break %0d clk cycles after the write", what, o));
    end
    if (kept.num() != 0 && cleared.num() != 0) begin
      last_cleared = -1000;
      foreach (cleared[o]) if (o > last_cleared) last_cleared = o;
      $display("%s: breaks up to %0d clk cycles after the clear's write were cleared, from %0d on kept, over %0d trials",
               what, last_cleared, threshold, 2 * span);
    end
  endtask

  // Breaks in three clk cycles in a row, 2 to 4 cycles after the write, cover every cycle in which
  // the clear may take effect, so the flag may never read 0.
  task automatic flood_clear_window(string what);
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    bit done;

    take_breaks(1);
    break_edges.delete();
    @(posedge pclk);
    fork
      begin
        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
        read_status_after_clear(status);
      end
      begin
        repeat (2) @(posedge pclk);
        release_beats(3, 3);
      end
    join
    wait_breaks_taken(breaks_accepted + longint'(3 - break_edges.size()));
    if (break_edges[0] != write_clk_count + 2 || break_edges[2] != write_clk_count + 4) begin
      fail($sformatf("%s: the bench could not place breaks 2 to 4 clk cycles after a clear's write (%0d to %0d)",
                     what, break_edges[0] - write_clk_count, break_edges[2] - write_clk_count));
    end
    if ((status & TAG_ERR) == 0) begin
      fail($sformatf("%s: STATUS.TAG_ERR read 0 after a clear although a rule was broken in every cycle of its window",
                     what));
    end
    expect_tag_err(1'b1, $sformatf("%s, breaks in every cycle of a clear's window", what));
  endtask

  // Clears back to back, with a break between each two after the first has acted and before the
  // next can. The last clear must leave 0, and a later break must stay.
  task automatic back_to_back_clears(int count, string what);
    longint edges [$];
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int first;

    take_breaks(1);
    break_edges.delete();
    @(posedge pclk);
    first = write_count;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
          if (!done) fail($sformatf("%s: a clear of STATUS.TAG_ERR was not completed", what));
        end
        read_status_after_clear(status);
      end
      for (int i = 1; i < count; i++) begin
        wait (write_count == first + i);
        edges.push_back(write_clk_count);
        repeat (2) @(posedge clk);
        @(negedge clk);
        release_beats(1, 1);
      end
    join
    edges.push_back(write_clk_count);
    for (int i = 0; i < count - 1; i++) begin
      if (i >= break_edges.size() || break_edges[i] < edges[i] + 4 || break_edges[i] >= edges[i + 1] + 2) begin
        fail($sformatf("%s: the bench could not place a break between clears %0d and %0d", what, i + 1, i + 2));
      end
    end
    if ((status & TAG_ERR) != 0) begin
      fail($sformatf("%s: STATUS.TAG_ERR reads 1 after %0d clears back to back with a break between each two",
                     what, count));
    end
    take_breaks(1);
    expect_tag_err(1'b1, $sformatf("%s, a break after clears back to back", what));
    repeat (3) @(posedge pclk);
    repeat (100) @(posedge clk);
    expect_tag_err(1'b1, $sformatf("%s, a break after clears back to back, read again later", what));
  endtask

  // The strip on offer is held inside a frame while the clear is tried at the specified clocks and
  // at both ends of the clock ratio. The last clear is made with the input idle.
  task automatic check_clear_timing();
    logic [31:0] status;
    realtime period;
    realtime periods [3];
    int spans [3];

    period = pclk_period;
    periods = '{period, 2.0 * clk_period, 50.0};
    spans = '{20, 14, 12};
    wait_beats_accepted(beats_accepted + 200);
    hold_input();
    for (int i = 0; i < 3; i++) clear_at_pclk(periods[i], spans[i]);
    @(posedge pclk);
    pclk_period = period;
    repeat (4) @(posedge pclk);
    clear_tag_err(status);
    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR still reads 1 at the bound after a write of 1 to it, input held");
    @(negedge clk);
    drive_stop = -1;
  endtask

  // The pclk period changes at a quiet point. The generator takes it at its next half cycle.
  task automatic clear_at_pclk(realtime period, int span);
    string what;

    @(posedge pclk);
    pclk_period = period;
    repeat (4) @(posedge pclk);
    what = $sformatf("pclk %0.4f ns", period);
    sweep_clear_window(span, what);
    flood_clear_window(what);
    back_to_back_clears(4, what);
  endtask

  // CLEAR LIMITS
  // Edges from a clear's completing edge to the first read setup that the bound of 5 clk periods
  // plus 3 pclk periods covers.
  function automatic int clear_bound_edges();
    return int'($ceil((5.0 * clk_period + 3.0 * pclk_period) / pclk_period - 1.0e-6));
  endfunction

  // Called as the clear's write returns.
  task automatic read_status_at_bound(output logic [31:0] status);
    repeat (clear_bound_edges() - 1) @(posedge pclk);
    read_status(status);
  endtask

  task automatic clear_at_bound(output logic [31:0] status);
    apb_write(ADDR_STATUS, TAG_ERR);
    read_status_at_bound(status);
  endtask

  realtime clk_rise = 0;
  always @(posedge clk) clk_rise = $realtime;

  // The input is held inside a frame of a running strip, at a beat whose tags are correct.
  task automatic hold_strip_start();
    logic [31:0] status;

    wait_status(BUSY, 32'h0, 100, "a transfer to end before a strip");
    read_status_settled(status);
    if ((status & QUEUED) == 0) begin
      program_set(0);
      commit();
    end
    queue_strip(0);
    wait_beats_accepted(beats_accepted + 4);
    hold_input();
  endtask

  // The flag is set and cleared once for each pclk phase and each group of reads. The reads of a
  // group are back to back, with setup phases 2, 4 and 6 or 3, 5 and 7 pclk edges after the edge
  // that completes the clear. pclk moves against clk by a share of a clk period at each trial.
  task automatic sweep_clear_reads(int phases, string what);
    int bound;
    int first_zero;
    int first_min;
    int first_max;
    realtime phase;
    realtime phase_min;
    realtime phase_max;
    bit zero_seen;
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    bit done;

    bound = clear_bound_edges();
    first_min = 100;
    first_max = -1;
    phase_min = pclk_period;
    phase_max = 0;
    for (int trial = 0; trial < phases; trial++) begin
      @(posedge pclk);
      pclk_delay = clk_period / phases;
      first_zero = 100;
      for (int start = 2; start <= 3; start++) begin
        take_breaks(1);
        expect_tag_err(1'b1, $sformatf("%s, a break before a clear", what));
        @(posedge pclk);
        phase = $realtime - clk_rise;
        if (phase < phase_min) phase_min = phase;
        if (phase > phase_max) phase_max = phase;
        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
        if (!done || slverr) fail($sformatf("%s: a clear of STATUS.TAG_ERR did not complete", what));
        repeat (start) @(posedge pclk);
        zero_seen = 1'b0;
        for (int offset = start; offset <= start + 4; offset += 2) begin
          apb_access(1'b0, ADDR_STATUS, 32'h0, status, slverr, done);
          if (!done || slverr) fail($sformatf("%s: a read of STATUS did not complete", what));
          if ((status & TAG_ERR) == 0) begin
            zero_seen = 1'b1;
            if (offset < first_zero) first_zero = offset;
          end else begin
            if (zero_seen) fail($sformatf("%s: STATUS.TAG_ERR read 1 again, %0d pclk edges after a clear, with no break since", what, offset));
            if (offset >= bound) begin
              fail($sformatf("%s: STATUS.TAG_ERR reads 1 in a read whose setup starts %0d pclk edges after a clear, at or past the bound of %0d",
                             what, offset, bound));
            end
          end
        end
      end
      if (first_zero < first_min) first_min = first_zero;
      if (first_zero > first_max) first_max = first_zero;
    end
    if (first_max == 100) begin
      fail($sformatf("%s: no read up to 7 pclk edges after a clear gave STATUS.TAG_ERR 0", what));
    end else begin
      $display("%s: the first read of STATUS.TAG_ERR as 0 starts %0d to %0d pclk edges after the clear's write, over %0d pclk phases (%0.3f to %0.3f ns after a clk edge), bound %0d",
               what, first_min, first_max, phases, phase_min, phase_max, bound);
    end
  endtask

  // A beat with correct tags, taken at each clk edge in turn across the clear's window, with the
  // flag set before each clear. The clear must always leave 0.
  task automatic sweep_clean_beats(int span);
    bit seen [int];
    int lead;
    int offset;
    longint accepted;
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    bit done;

    lead = int'($floor(2.0 * pclk_period / clk_period)) - 3;
    for (int step = 0; step < span; step++) begin
      take_breaks(1);
      @(posedge pclk);
      accepted = beats_accepted;
      fork
        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
        begin
          repeat (lead + step) @(negedge clk);
          release_beats(1, 0);
        end
      join
      for (int i = 0; i < BREAK_LIMIT && beats_accepted == accepted; i++) @(negedge clk);
      if (beats_accepted == accepted) begin
        fail("a beat with correct tags was not taken");
        finish_run();
      end
      if (!done) fail("a clear of STATUS.TAG_ERR with a correct beat near it did not complete");
      offset = int'(last_input + 1 - write_clk_count);
      seen[offset] = 1'b1;
      read_status_settled(status);
      if ((status & TAG_ERR) != 0) begin
        fail($sformatf("STATUS.TAG_ERR reads 1 after a clear, with a correct beat taken %0d clk cycles after its write",
                       offset));
      end
    end
    for (int o = 0; o <= 6; o++) begin
      if (!seen.exists(o)) fail($sformatf("no trial took its correct beat %0d clk cycles after the clear's write", o));
    end
    $display("correct beats taken around a clear: cleared at every offset, over %0d trials", span);
  endtask

  // The idle port carries every kind of wrong tag while the clear acts.
  task automatic clear_with_wrong_tags();
    logic [71:0] beat;
    logic [31:0] status;

    take_breaks(1);
    @(negedge clk);
    idle_tags_wrong = 1'b1;
    repeat (16) @(negedge clk);
    beat = in_beats[strip_in_first[drive_strips[0]] + drive_position];
    if (s_axis_tvalid !== 1'b0 || s_axis_tlast === beat[70] || s_axis_tuser[0] === beat[64]) begin
      fail("the bench could not put wrong tags on the idle input for a clear");
    end
    expect_tag_err(1'b1, "a break before a clear with wrong tags on the idle port");
    clear_at_bound(status);
    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear with wrong tags on the idle port");
    @(negedge clk);
    idle_tags_wrong = 1'b0;
  endtask

  // clk stops low from the clear's setup phase until the request has fallen, so the request is
  // lost. The repeated clear must act.
  task automatic clear_with_clk_stopped();
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    longint edges;

    take_breaks(1);
    expect_tag_err(1'b1, "a break before a clear with clk stopped");
    @(posedge pclk);
    clk_pause = 3.5 * pclk_period;
    apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
    if (!done || slverr) fail("a clear with clk stopped did not complete");
    edges = clk_cycle;
    @(posedge pclk);
    if (clk_cycle != edges || clk_cycle != write_clk_count) fail("the bench could not stop clk while a clear's request was high");
    wait (clk_pause == 0);
    repeat (8) @(posedge clk);
    expect_tag_err(1'b1, "a clear written while clk was stopped");
    clear_at_bound(status);
    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear repeated once clk ran again");
  endtask

  // COMMIT_ERR clears at once and TAG_ERR within the bound, seen by reads back to back from the
  // write's completing edge.
  task automatic clear_both_flags();
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int bound;

    take_breaks(1);
    commit();
    commit();
    read_status_settled(status);
    if ((status & (TAG_ERR | COMMIT_ERR)) != (TAG_ERR | COMMIT_ERR)) begin
      fail($sformatf("STATUS reads %08h, not both TAG_ERR and COMMIT_ERR, before a write of 0x300", status));
    end
    bound = clear_bound_edges();
    @(posedge pclk);
    apb_access(1'b1, ADDR_STATUS, TAG_ERR | COMMIT_ERR, rdata, slverr, done);
    if (!done || slverr) fail("a write of 0x300 to STATUS did not complete");
    for (int offset = 0; offset <= bound + 1; offset += 2) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, status, slverr, done);
      if (!done || slverr) fail("a read of STATUS after a write of 0x300 did not complete");
      if ((status & COMMIT_ERR) != 0) begin
        fail($sformatf("STATUS.COMMIT_ERR reads 1 in a read whose setup starts %0d pclk edges after a write of 0x300", offset));
      end
      if (offset >= bound && (status & TAG_ERR) != 0) begin
        fail($sformatf("STATUS.TAG_ERR reads 1 in a read whose setup starts %0d pclk edges after a write of 0x300", offset));
      end
    end
  endtask

  // The firmware's sequence at a strip boundary. The next strip's commit is withheld, so the input
  // stalls at its first beat. The flag is read after the lag, cleared, read at the bound, and the
  // next strip then committed.
  task automatic clear_between_strips();
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int last;

    last = strip_in_count[drive_strips[0]] - 1;
    queue_strip(0);
    @(negedge clk);
    drive_stop = last;
    while (s_axis_tvalid || drive_position != last) @(negedge clk);
    repeat (16) @(negedge clk);
    clear_at_bound(status);
    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear, input held before a strip's last beat");

    take_breaks(1);
    while ($realtime < break_time + clk_period + 3.0 * pclk_period) @(negedge clk);
    @(posedge pclk);
    apb_access(1'b0, ADDR_STATUS, 32'h0, status, slverr, done);
    if (!done || slverr) fail("a read of STATUS after a strip's last beat did not complete");
    if ((status & TAG_ERR) == 0) fail("STATUS.TAG_ERR reads 0 after the lag from a break on a strip's last beat");
    if (drive_position != 0 || s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0) begin
      fail("the input did not stall at the first beat of a strip with no commit");
    end
    clear_at_bound(status);
    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear, input stalled at a strip's first beat");

    // The next strip's first frame has correct tags.
    @(negedge clk);
    drive_stop = 64;
    program_set(0);
    commit();
    while (s_axis_tvalid || drive_position != 64) @(negedge clk);
    read_status_settled(status);
    if ((status & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 after a clear and a strip's first frame with correct tags");
  endtask

  // TESTS
  task automatic test_plain(bit tag_error_expected);
    power_on();
    for (int s = 0; s < strip_count; s++) queue_strip(s);
    software(0, strip_count - 1);
    finish_streams();
    check_final_status(tag_error_expected);
  endtask

  task automatic test_stalls();
    stall_percent = 25;
    backpressure_percent = 40;
    test_plain(1'b0);
  endtask

  // The output is held from the start long enough for the buffers to fill, and the input must stop.
  task automatic test_held_output();
    longint held_from;

    output_held = 1'b1;
    power_on();
    for (int s = 0; s < strip_count; s++) queue_strip(s);
    fork
      software(0, strip_count - 1);
      begin
        repeat (12000) @(negedge clk);
        held_from = beats_accepted;
        repeat (3000) @(negedge clk);
        if (beats_accepted != held_from || held_from == longint'(meta_words[1])) begin
          fail("the input did not stop with the output held for 15000 cycles");
        end
        $display("output held for 15000 cycles, input stopped after %0d of %0d beats, last at cycle %0d",
                 beats_accepted, meta_words[1], last_input);
        output_held = 1'b0;
      end
    join
    finish_streams();
    check_final_status(1'b0);
  endtask

  task automatic test_apb_traffic();
    logic [31:0] data;
    logic [31:0] values [7];
    logic [7:0]  unmapped [6] = '{8'h24, 8'h80, 8'hFC, 8'h09, 8'h0E, 8'h13};
    logic [31:0] rdata;
    bit slverr;
    bit done;

    power_on();
    queue_strip(0);
    software(0, 0);
    wait_beats_accepted(longint'(strip_in_count[0] / 8));

    // Shadow registers during traffic
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 7; i++) begin
        values[i] = random_word();
        apb_write(ADDR_SET + 8'(4 * i), values[i]);
      end
      for (int i = 0; i < 7; i++) check_register(ADDR_SET + 8'(4 * i), values[i] & set_mask(i), "shadow read-back");
    end
    check_register(ADDR_CTRL, 32'h0, "CTRL read");

    // Unmapped and misaligned accesses
    foreach (unmapped[i]) begin
      logic [7:0] address;
      address = unmapped[i];
      @(posedge pclk);
      apb_access(1'b1, address, 32'hFFFF_FFFF, rdata, slverr, done);
      if (!done || !slverr) fail($sformatf("write to unmapped address %02h did not end with apb_pslverr", address));
      @(posedge pclk);
      apb_access(1'b0, address, 32'h0, rdata, slverr, done);
      if (!done || !slverr || rdata !== 32'h0) begin
        fail($sformatf("read of unmapped address %02h gave %08h without apb_pslverr", address, rdata));
      end
    end
    for (int i = 0; i < 7; i++) check_register(ADDR_SET + 8'(4 * i), values[i] & set_mask(i), "after unmapped writes");

    // Commit during traffic, with the shadow set changed before it arrives
    program_set(0);
    wait_status(BUSY | QUEUED, 32'h0, POLL_LIMIT, "the running strip to take its set");
    commit();
    for (int i = 0; i < 7; i++) apb_write(ADDR_SET + 8'(4 * i), random_word());
    wait_status(BUSY | QUEUED, QUEUED, 100, "the committed set to reach the queue");

    // Commit while the queue is full, then one while BUSY
    commit();
    read_status_settled(data);
    if ((data & BUSY) == 0) fail("STATUS.BUSY is clear with a commit waiting for a full queue");
    commit();
    read_status(data);
    if ((data & COMMIT_ERR) == 0) fail("a commit written while BUSY did not set STATUS.COMMIT_ERR");
    apb_write(ADDR_STATUS, ~COMMIT_ERR);
    read_status(data);
    if ((data & (COMMIT_ERR | BUSY)) != (COMMIT_ERR | BUSY)) begin
      fail($sformatf("writing 0 to STATUS.COMMIT_ERR and 1 to the rest changed STATUS to %08h", data));
    end
    apb_write(ADDR_STATUS, COMMIT_ERR);
    read_status(data);
    if ((data & COMMIT_ERR) != 0) fail("writing 1 to STATUS.COMMIT_ERR did not clear it");
    if ((data & BUSY) == 0) fail("clearing STATUS.COMMIT_ERR cleared BUSY");

    // The queued set serves the next strip, and the waiting commit then fills the queue.
    queue_strip(0);
    check_clear_timing();
    finish_streams();
    wait_status(BUSY, 32'h0, 100, "the waiting commit to reach the queue");
    read_status_settled(data);
    if ((data & QUEUED) == 0) fail("the last commit did not reach the queue");
    check_final_status(1'b0);
  endtask

  task automatic test_malformed();
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    realtime period;

    test_plain(1'b1);

    // Writes that leave TAG_ERR
    apb_write(ADDR_STATUS, STATUS_BITS & ~TAG_ERR);
    apb_write(ADDR_STATUS, 32'h0);
    read_status_settled(data);
    if ((data & TAG_ERR) == 0) fail("a write of 0 to STATUS.TAG_ERR cleared it");
    apb_write(ADDR_CTRL, TAG_ERR);
    apb_write(ADDR_SET + 8'h4, TAG_ERR);
    @(posedge pclk);
    apb_access(1'b1, ADDR_STATUS + 8'h1, TAG_ERR, rdata, slverr, done);
    if (!done || !slverr) fail("a misaligned write to STATUS did not end with apb_pslverr");
    read_status_settled(data);
    if ((data & TAG_ERR) == 0) fail("a write of 1 to bit 8 of another register, or to a misaligned STATUS address, cleared TAG_ERR");

    // Clear with COMMIT_ERR set, the second commit made while BUSY
    program_set(0);
    commit();
    commit();
    clear_tag_err(data);
    if ((data & TAG_ERR) != 0) fail("STATUS.TAG_ERR still reads 1 at the bound after a write of 1 to it");
    if ((data & COMMIT_ERR) == 0) fail("clearing STATUS.TAG_ERR cleared COMMIT_ERR, or the commit while BUSY did not set it");

    // The strip again on the queued set breaks its rules after the clear.
    queue_strip(0);
    finish_streams();
    read_status_settled(data);
    if ((data & TAG_ERR) == 0) fail("the strip's broken rules after a clear did not set STATUS.TAG_ERR again");
    apb_write(ADDR_STATUS, COMMIT_ERR);
    read_status_settled(data);
    if ((data & TAG_ERR) == 0) fail("clearing STATUS.COMMIT_ERR cleared TAG_ERR");
    if ((data & COMMIT_ERR) != 0) fail("writing 1 to STATUS.COMMIT_ERR did not clear it");

    fork
      pulse_rst_n();
      wait_core_release();
    join
    read_status_settled(data);
    if ((data & TAG_ERR) != 0) fail("STATUS.TAG_ERR is still set after the core reset");

    // A clear of every STATUS bit while TAG_ERR is 0
    apb_write(ADDR_STATUS, STATUS_BITS);
    read_status_after_clear(data);
    if ((data & (TAG_ERR | COMMIT_ERR)) != 0) fail($sformatf("STATUS reads %08h after a clear of every bit", data));

    // Clears at their limits, on two more strips. The first is held in its first frame, whose tags
    // are correct, and the second follows the firmware's sequence at the boundary.
    hold_strip_start();
    sweep_clean_beats(12);
    clear_with_wrong_tags();
    clear_with_clk_stopped();
    sweep_clear_reads(6, $sformatf("pclk %0.4f ns", pclk_period));
    period = pclk_period;
    @(posedge pclk);
    pclk_period = 2.0 * clk_period;
    repeat (4) @(posedge pclk);
    sweep_clear_reads(8, $sformatf("pclk %0.4f ns", pclk_period));
    @(posedge pclk);
    pclk_period = period;
    repeat (4) @(posedge pclk);
    clear_between_strips();
    clear_both_flags();
    @(negedge clk);
    drive_stop = -1;
    finish_streams();
    check_final_status(1'b1);
  endtask

  task automatic test_core_reset();
    longint point;
    longint discarded;
    longint accepted;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int first;

    power_on();
    queue_strip(0);
    software(0, 0);
    point = longint'(1 + random_below(strip_out_count[0] > 64 ? strip_out_count[0] - 33 : 1));
    wait_beats_checked(point);
    repeat (random_below(8)) @(posedge clk);
    $display("core reset after %0d input and %0d output beats", beats_accepted, beats_checked);
    fetch_watched = 1'b1;
    discarded = beats_discarded;

    // The strip is sent again from its start while the reset is held, so its first beat is on offer
    // in the first cycle after the release. The core must fetch its set without a new commit.
    fork
      pulse_rst_n();
      begin
        do @(posedge clk); while (!core_window);
        drop_streams();
        queue_strip(0);
      end
    join
    finish_streams();
    if (beats_discarded - discarded > 2) begin
      fail($sformatf("%0d output beats were taken after rst_n fell", beats_discarded - discarded));
    end

    // The strip runs again and its input stops in the middle of a frame, until the block has done all
    // it can. The units then hold part of a tile with their clock gates closed, and the reset must
    // still clear that state, so the strip sent again from its first beat must match.
    accepted = beats_accepted;
    drive_stop = 64 * (1 + random_below(strip_in_count[0] / 64 - 2)) + 8 + random_below(48);
    queue_strip(0);
    software(0, 0);
    wait_beats_accepted(accepted + longint'(drive_stop));
    repeat (DRAIN_LIMIT) @(posedge clk);
    $display("core reset with the input stopped at beat %0d of the strip, the block idle for %0d cycles",
             drive_stop, clk_cycle - last_transfer);
    fork
      pulse_rst_n();
      begin
        do @(posedge clk); while (!core_window);
        drop_streams();
        drive_stop = -1;
        queue_strip(0);
      end
    join
    finish_streams();
    check_final_status(1'b0);

    // The core reset falls 1 to 4 clk edges after a clear's write, with TAG_ERR set. The strip
    // starts again on its set each time.
    queue_strip(0);
    software(0, 0);
    for (int offset = 0; offset < 4; offset++) begin
      wait_beats_accepted(beats_accepted + 64);
      send_breaks(1);
      expect_tag_err(1'b1, "a break before the core reset");
      @(posedge pclk);
      first = write_count;
      fork
        begin
          apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
          if (!done) fail("a clear before the core reset was not completed");
        end
        begin
          wait (write_count == first + 1);
          repeat (offset) @(posedge clk);
          fork
            pulse_rst_n();
            begin
              do @(posedge clk); while (!core_window);
              drop_streams();
              queue_strip(0);
            end
          join
        end
      join
      wait_core_release();
      expect_tag_err(1'b0, $sformatf("the core reset %0d clk edges after a clear's write", offset + 1));
      send_breaks(1);
      expect_tag_err(1'b1, $sformatf("a break after the core reset %0d clk edges after a clear's write", offset + 1));
    end
    finish_streams();
    check_final_status(1'b1);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    longint point;
    longint release_edge;
    longint done_edge;

    power_on();
    queue_strip(0);
    software(0, 0);
    point = longint'(1 + random_below(strip_out_count[0] > 64 ? strip_out_count[0] - 33 : 1));
    wait_beats_checked(point);
    $display("APB reset after %0d input and %0d output beats", beats_accepted, beats_checked);

    // An access starts in the first cycle of the reset and is held by it.
    fork
      pulse_presetn();
      begin
        @(posedge pclk);
        @(posedge pclk);
        apb_access(1'b0, ADDR_SET, 32'h0, rdata, slverr, done);
        if (done) fail("an APB access completed while the APB reset was in effect");
      end
    join

    // First access in the first cycle after the release
    wait_apb_release();
    apb_access(1'b0, ADDR_SET, 32'h0, rdata, slverr, done);
    if (!done || slverr || rdata !== set_reset_value(0)) begin
      fail($sformatf("the first APB access after the APB reset gave %08h, done %0d, pslverr %0d", rdata, done, slverr));
    end
    check_reset_values("after the APB reset");
    read_status_settled(data);
    if ((data & ACTIVE) == 0 && expect_strips.size() != 0) fail("the APB reset cleared STATUS.ACTIVE of the running strip");
    finish_streams();

    // With no commit since the APB reset, a core reset leaves the core waiting for one.
    fork
      pulse_rst_n();
      begin
        do @(posedge clk); while (!core_window);
        drop_streams();
        queue_strip(0);
      end
    join
    wait_core_release();
    input_closed = 1'b1;
    repeat (40) @(posedge pclk);
    program_set(0);
    input_closed = 1'b0;
    commit();
    finish_streams();
    check_final_status(1'b0);

    // TAG_ERR across the APB reset, on one more strip
    program_set(0);
    commit();
    queue_strip(0);
    wait_beats_accepted(beats_accepted + 64);
    send_breaks(1);
    expect_tag_err(1'b1, "a break before the APB reset");
    pulse_presetn();
    wait_apb_release();
    expect_tag_err(1'b1, "the APB reset alone with TAG_ERR set");

    // A clear cut off by the reset
    fork
      pulse_presetn();
      begin
        @(posedge pclk);
        @(posedge pclk);
        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
        if (done) fail("a write to STATUS completed while the APB reset was in effect");
      end
    join
    wait_apb_release();
    expect_tag_err(1'b1, "a clear cut off by the APB reset");

    // A clear whose write completes just before presetn falls takes effect once.
    @(posedge pclk);
    fork
      begin
        apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
        if (!done) fail("a clear just before the APB reset was not completed");
      end
      begin
        @(posedge pclk);
        pulse_presetn();
      end
    join
    wait_apb_release();
    expect_tag_err(1'b0, "a clear completed as presetn fell");
    send_breaks(1);
    expect_tag_err(1'b1, "a break after a clear completed as presetn fell");

    // A clear that the master holds across the APB reset completes in the first cycle after the
    // release, and clears.
    fork
      pulse_presetn();
      begin
        @(posedge pclk);
        @(posedge pclk);
        apb_write_held(ADDR_STATUS, TAG_ERR, release_edge, done_edge);
      end
    join
    if (release_edge < 0 || done_edge != release_edge + 1) begin
      fail($sformatf("a write held across the APB reset completed at pclk edge %0d, the reset released at edge %0d",
                     done_edge, release_edge));
    end
    read_status_at_bound(data);
    if ((data & TAG_ERR) != 0) fail("STATUS.TAG_ERR reads 1 at the bound after a clear held across the APB reset");
    send_breaks(1);
    expect_tag_err(1'b1, "a break after a clear held across the APB reset");

    // Clears whose access phase ends at the first or second pclk edge after presetn falls, before
    // the internal reset, complete and clear.
    for (int fall = 1; fall <= 2; fall++) begin
      @(posedge pclk);
      fork
        begin
          apb_access(1'b1, ADDR_STATUS, TAG_ERR, rdata, slverr, done);
          if (!done || slverr) fail($sformatf("a clear ending %0d pclk edges after presetn fell did not complete", fall));
        end
        begin
          if (fall == 1) @(posedge pclk);
          #(0.3 * pclk_period) presetn = 1'b0;
          #(4 * pclk_period) presetn = 1'b1;
        end
      join
      wait_apb_release();
      expect_tag_err(1'b0, $sformatf("a clear ending %0d pclk edges after presetn fell", fall));
      send_breaks(1);
      expect_tag_err(1'b1, $sformatf("a break after a clear ending %0d pclk edges after presetn fell", fall));
    end
    finish_streams();
    check_final_status(1'b1);
  endtask

  task automatic test_both_resets();
    logic [31:0] rdata;
    bit slverr;
    bit done;

    // Both pins are low from time zero on a random start state, together for the longer of the two
    // minimums, as the interface asks of a joint reset. The strip is offered once the core reset is in
    // effect, since a random state may take beats before that.
    input_closed = 1'b1;
    fork
      begin
        do @(posedge clk); while (!core_window);
        queue_strip(0);
      end
      begin
        #((8 * clk_period > 4 * pclk_period) ? 8 * clk_period : 4 * pclk_period) rst_n = 1'b1;
        wait_core_release();
      end
      begin
        #(4 * pclk_period) presetn = 1'b1;
        wait_apb_release();
        apb_access(1'b0, ADDR_SET, 32'h0, rdata, slverr, done);
        if (!done || slverr || rdata !== set_reset_value(0)) begin
          fail($sformatf("the first APB access after both resets gave %08h, done %0d, pslverr %0d", rdata, done, slverr));
        end
      end
    join
    last_transfer = clk_cycle;
    check_reset_values("after both resets");
    repeat (20) @(posedge pclk);
    program_set(0);
    input_closed = 1'b0;
    commit();
    finish_streams();
    check_final_status(1'b0);
  endtask

  task automatic test_workload();
    int first;
    int last;
    real output_mean;
    real input_mean;
    int tiles;

    test_plain(1'b0);

    // Mean cycles a tile between the blocks that tiles past the fill complete.
    first = -1;
    for (int i = 0; i < block_tiles.size(); i++) begin
      if (first < 0 && block_tiles[i] >= FILL_TILES) first = i;
    end
    last = block_tiles.size() - 1;
    if (first < 0 || block_tiles[last] - block_tiles[first] < 16) begin
      fail("the workload is too short to measure tile_cycles");
      return;
    end
    output_mean = real'(block_cycles[last] - block_cycles[first]) / real'(block_tiles[last] - block_tiles[first]);
    tiles = tile_starts.size();
    input_mean = real'(tile_starts[tiles - 1] - tile_starts[FILL_TILES]) / real'(tiles - 1 - FILL_TILES);
    $display("steady state: %0.1f cycles a tile between output blocks (tiles %0d to %0d), %0.1f between tile starts at the input",
             output_mean, block_tiles[first], block_tiles[last], input_mean);
    $display("FIGURE tile_cycles %0.1f", output_mean);
  endtask

  // CONFIGURATION TRANSFER SWEEP
  // One short strip per point. Every commit carries the same set, so whichever set the core ends with,
  // the strip's output is the same. A core reset must bring the set back without a new commit.
  int sweep_copies  = 0;
  int sweep_dropped = 0;

  task automatic sweep_point(bit core, int offset);
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    longint accepted;

    // Start from an empty queue: a point may leave a second copy of the set queued.
    read_status_settled(status);
    while ((status & QUEUED) != 0) begin
      sweep_copies++;
      queue_strip(0);
      wait_streams_done();
      read_status_settled(status);
    end
    if (!core) program_set(0);
    accepted = beats_accepted;

    @(posedge pclk);
    fork
      begin
        repeat (3) @(posedge pclk);
        apb_access(1'b1, ADDR_CTRL, 32'h1, rdata, slverr, done);
        if (done && slverr) fail("commit ended with apb_pslverr");
      end
      if (core) begin
        repeat (offset) @(posedge clk);
        fork
          pulse_rst_n();
          begin
            do @(posedge clk); while (!core_window);
            drop_streams();
            queue_strip(0);
          end
        join
      end else begin
        repeat (offset) @(posedge pclk);
        pulse_presetn();
      end
    join

    if (core) begin
      wait_core_release();
      for (int i = 0; i < 60 && beats_accepted == accepted; i++) @(posedge pclk);
      if (beats_accepted == accepted) fail($sformatf("core reset at clk offset %0d: the core did not fetch its set", offset));
      wait_status(BUSY, 32'h0, 100, "BUSY to clear after the core reset");
    end else begin
      wait_apb_release();
      apb_access(1'b0, ADDR_SET, 32'h0, rdata, slverr, done);
      if (!done || slverr || rdata !== set_reset_value(0)) begin
        fail($sformatf("APB reset at pclk offset %0d: the first access after it gave %08h", offset, rdata));
      end
      wait_status(BUSY, 32'h0, 100, "BUSY to clear after the APB reset");
      read_status_settled(status);
      if ((status & QUEUED) == 0) begin
        sweep_dropped++;
        program_set(0);
        commit();
      end
      queue_strip(0);
    end
    wait_streams_done();
  endtask

  task automatic test_transfer_resets(string which);
    logic [31:0] status;
    int transfer_pclk;
    int core_points;
    int apb_points;

    power_on();
    program_set(0);

    // Length of one transfer, from the commit to BUSY clear and the set queued
    commit();
    transfer_pclk = 0;
    do begin
      read_status(status);
      transfer_pclk += 3;
    end while ((status & (BUSY | QUEUED)) != QUEUED && transfer_pclk < 300);
    if (transfer_pclk >= 300) fail("the first commit never reached the queue");
    queue_strip(0);
    wait_streams_done();

    core_points = int'((transfer_pclk + 7) * pclk_period / clk_period);
    apb_points = transfer_pclk + 7;
    $display("transfer takes up to %0d pclk cycles: %0d core reset points, %0d APB reset points",
             transfer_pclk, core_points, apb_points);
    cycle_limit = clk_cycle + longint'(core_points + apb_points + 8) * (20 * longint'(strip_in_count[0]) + 20000);
    if (which != "apb") for (int k = 0; k < core_points; k++) sweep_point(1'b1, k);
    if (which != "core") for (int k = 0; k < apb_points; k++) sweep_point(1'b0, k);
    finish_streams();
    $display("%0d points left a second copy of the set queued, %0d APB resets dropped the commit",
             sweep_copies, sweep_dropped);
    check_final_status(1'b0);
  endtask

  // MAIN
  initial begin
    string test;
    string case_name;
    string sweep;
    int unsigned seed;
    real period;

    if ($value$plusargs("period_ns=%f", period)) clk_period = period;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 32'h6D2B_79F5;
    if (random_state == 0) random_state = 1;
    pclk_start = 1.0 + real'(random_below(8000)) / 1000.0;
    if (!$value$plusargs("test=%s", test)) test = "n8_small";
    case (test)
      "apb_traffic": case_name = "n8_small";
      "core_reset":  case_name = "n8_small";
      "apb_reset":   case_name = "n8_small";
      "transfer_resets": case_name = "n1_small";
      "both_resets": case_name = "n1_small";
      default:       case_name = test;
    endcase
    void'($value$plusargs("case=%s", case_name));
    sweep = "both";
    void'($value$plusargs("sweep=%s", sweep));
    $display("test %s on case %s, seed %0d, clk %0.4f ns, pclk %0.1f ns", test, case_name, seed, clk_period, pclk_period);

    load_case(case_name);
    cycle_limit = 200000 + 20 * longint'(meta_words[1]);
    clocks_on = 1'b1;

    case (test)
      "n1_small", "n8_small", "nsweep": test_plain(1'b0);
      "seam":        test_held_output();
      "noise":       test_stalls();
      "apb_traffic": test_apb_traffic();
      "malformed":   test_malformed();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "transfer_resets": test_transfer_resets(sweep);
      "both_resets": test_both_resets();
      "workload":    test_workload();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    $display("%0d output beats checked, %0d input beats accepted, %0d clk cycles", beats_checked, beats_accepted, clk_cycle);
    finish_run();
  end

endmodule
