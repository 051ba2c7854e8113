// Transpose ping-pong: pipe A writes, pipe B reads, one access per macro and cycle.
module mfnr_transpose
  import mfnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             split_valid,    // one split for each logical lane
  input  logic [1:0][3:0]        split_bin,
  input  logic [1:0][63:0]       split_word,

  input  logic [LANES-1:0]       a_valid,
  input  logic [LANES-1:0][3:0]  a_index,
  input  logic [LANES-1:0][15:0] a_re,
  input  logic [LANES-1:0][15:0] a_im,
  input  logic [LANES-1:0][5:0]  a_tag,          // inverse, macro, pair or column
  output logic [1:0]             write_done,

  input  logic                   job_valid,
  output logic                   job_ready,
  input  logic                   job_select,
  input  logic                   job_inverse,
  input  logic                   job_bank,
  input  logic                   job_ref,
  input  logic                   job_last,
  output logic [1:0]             job_release,
  input  logic                   block_ready,
  output logic                   block_issue,

  output logic [LANES-1:0]       b_valid,
  output logic [LANES-1:0]       b_first,
  output logic [LANES-1:0]       b_inverse,
  output logic [LANES-1:0][15:0] b_re,
  output logic [LANES-1:0][15:0] b_im,
  output logic [LANES-1:0][7:0]  b_tag,          // inverse, pair or column, bank, ref, last

  output logic [1:0]             tr_ce,
  output logic [1:0]             tr_we,
  output logic [1:0][6:0]        tr_addr,
  output logic [1:0][63:0]       tr_wdata,
  input  logic [1:0][63:0]       tr_rdata
);

  // A forward job of pipe B takes 5 rounds of 16 cycles with two lanes, each
  // lane reading a column a round, and 9 rounds with one lane.
  localparam int FORWARD_CYCLES = (LANES == 1) ? 144 : 80;
  localparam int COUNT_BITS     = $clog2(FORWARD_CYCLES);

  // Pipe A may start its next job on a macro once pipe B, reading it forward,
  // has reached this count. The first write of that job comes at least
  // FIRST_WRITE cycles after the count, and the last forward read is at
  // FORWARD_LAST. The margin of four covers pipes that come out shorter than
  // the package latencies.
  localparam int                    FIRST_WRITE   = FFT_LATENCY + SPLIT_LATENCY + 9;
  localparam logic [COUNT_BITS-1:0] RELEASE_COUNT = COUNT_BITS'(FORWARD_CYCLES - FIRST_WRITE + 4);
  localparam logic [COUNT_BITS-1:0] FORWARD_LAST  = COUNT_BITS'(FORWARD_CYCLES - 1);
  // Pipe B takes its next job this many cycles after the last row-pair issue
  // of an inverse job. With one lane the first forward sample of that job
  // must follow the last mirrored bin of the same lane, which takes a cycle
  // more.
  localparam logic [4:0]            INVERSE_TAIL  = (LANES == 1) ? 5'd16 : 5'd15;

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

  // FORWARD WORDS FROM THE SPLIT
  logic [1:0][5:0]  pending_tag;
  logic [1:0][5:0]  split_tag;
  logic [1:0][5:0]  word_tag;
  logic [71:0]      word_queue [2][4];
  logic [1:0][1:0]  queue_write;
  logic [1:0][1:0]  queue_read;
  logic [1:0]       queue_empty;
  logic [1:0]       queue_pop;
  logic [2:0]       queue_level [2];
  logic             second_first;
  logic             forward_write;
  logic [71:0]      forward_entry;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      word_tag[l]    = (split_bin[l] == 4'd0) ? pending_tag[l] : split_tag[l];
      queue_empty[l] = queue_level[l] == 3'd0;
    end
  end

  // The first output of a forward block from pipe A gives the tag of the
  // split that takes the block. With one lane that is split p % 2.
  logic [1:0]       block_head;
  logic [1:0][5:0]  head_tag;

  if (LANES == 1) begin : g_one_lane_head
    always_comb begin
      for (int l = 0; l < 2; l++) begin
        block_head[l] = a_valid[0] & (a_index[0] == 4'd0) & !a_tag[0][5] & (a_tag[0][0] == 1'(l));
        head_tag[l]   = a_tag[0];
      end
    end
  end else begin : g_two_lanes_head
    always_comb begin
      for (int l = 0; l < 2; l++) begin
        block_head[l] = a_valid[l] & (a_index[l] == 4'd0) & !a_tag[l][5];
        head_tag[l]   = a_tag[l];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < 2; l++) begin
      if (block_head[l]) begin
        pending_tag[l] <= head_tag[l];
      end
      if (split_valid[l] && split_bin[l] == 4'd0) begin
        split_tag[l] <= pending_tag[l];
      end
      if (split_valid[l]) begin
        word_queue[l][queue_write[l]] <= {word_tag[l][4], split_bin[l], word_tag[l][2:0], split_word[l]};
      end
    end
  end

  // The fuller queue goes first, which bounds both at four words.
  assign second_first = queue_level[1] > queue_level[0];
  assign queue_pop[0] = !queue_empty[0] & !second_first;
  assign queue_pop[1] = !queue_empty[1] & (second_first | queue_empty[0]);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_write   <= '0;
      queue_read    <= '0;
      queue_level   <= '{default: '0};
      forward_write <= 1'b0;
    end else begin
      forward_write <= |queue_pop;
      for (int l = 0; l < 2; l++) begin
        queue_level[l] <= queue_level[l] + 3'(split_valid[l]) - 3'(queue_pop[l]);
        if (split_valid[l]) begin
          queue_write[l] <= queue_write[l] + 2'd1;
        end
        if (queue_pop[l]) begin
          queue_read[l] <= queue_read[l] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    forward_entry <= queue_pop[1] ? word_queue[1][queue_read[1]] : word_queue[0][queue_read[0]];
  end

  // INVERSE COLUMNS FROM PIPE A
  // The odd row of a pair goes to the macro port together with the even row
  // held from the cycle before.
  logic [LANES-1:0][31:0] even_row;
  logic [LANES-1:0]       inverse_write;
  logic [LANES-1:0]       inverse_select;
  logic [LANES-1:0][6:0]  inverse_addr;
  logic [LANES-1:0][63:0] inverse_word;
  logic [LANES-1:0]       real_column;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      real_column[l]    = (a_tag[l][3:0] == 4'd0) | (a_tag[l][3:0] == 4'd8);
      inverse_write[l]  = a_valid[l] & a_tag[l][5] & a_index[l][0];
      inverse_select[l] = a_tag[l][4];
      inverse_addr[l]   = {a_tag[l][3:0], a_index[l][3:1]};
      inverse_word[l]   = {real_column[l] ? 16'd0 : a_im[l], a_re[l], even_row[l]};
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (a_valid[l] && !a_index[l][0]) begin
        even_row[l] <= {real_column[l] ? 16'd0 : a_im[l], a_re[l]};
      end
    end
  end

  // PIPE B JOB
  logic             busy;
  logic             inverse;
  logic             select;
  logic             bank;
  logic             ref_frame;
  logic             last_frame;
  logic [COUNT_BITS-1:0] count;
  logic             reading;
  logic [3:0]       column;
  logic [2:0]       pair;
  logic [3:0]       blocks;
  logic [4:0]       tail;
  logic             accept;
  logic             forward_read;
  logic [3:0]       forward_column;
  logic             can_issue;

  // Two lanes read columns 2r and 2r + 1 in round r on alternate cycles, and
  // issue a row pair as soon as the last one is read. One lane reads column r
  // on even cycles, since a word holds two samples, and issues row pairs 16
  // cycles apart, the length of a block with its mirrored bins.
  if (LANES == 1) begin : g_one_lane_job
    assign forward_column = count[7:4];
    assign forward_read   = busy & !inverse & !count[0] & (forward_column <= 4'd8);
    assign can_issue      = busy & inverse & (blocks != 4'd8) & !reading
                          & ((blocks == 4'd0) | (tail >= 5'd15));
  end else begin : g_two_lanes_job
    assign forward_column = {count[6:4], count[0]};
    assign forward_read   = busy & !inverse & (forward_column <= 4'd8);
    assign can_issue      = busy & inverse & (blocks != 4'd8) & (!reading | (column == 4'd8));
  end

  assign block_issue    = can_issue & block_ready;
  assign job_ready      = !busy
                        | (!inverse & (count == FORWARD_LAST))
                        | (inverse & (blocks == 4'd8) & (tail == INVERSE_TAIL));
  assign accept         = job_valid & job_ready;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      reading     <= 1'b0;
      job_release <= '0;
    end else begin
      job_release <= '0;
      if (accept) begin
        busy    <= 1'b1;
        reading <= 1'b0;
      end else if (job_ready) begin
        busy <= 1'b0;
      end else if (block_issue) begin
        reading <= 1'b1;
      end else if (reading && column == 4'd8) begin
        reading <= 1'b0;
      end
      if (busy && !inverse && count == RELEASE_COUNT) begin
        job_release[select] <= 1'b1;
      end
      if (block_issue && blocks == 4'd7) begin
        job_release[select] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      inverse    <= job_inverse;
      select     <= job_select;
      bank       <= job_bank;
      ref_frame  <= job_ref;
      last_frame <= job_last;
      count      <= '0;
      blocks     <= '0;
      pair       <= '0;
      tail       <= '0;
    end else begin
      count <= count + COUNT_BITS'(1);
      if (block_issue) begin
        column <= '0;
        pair   <= blocks[2:0];
        blocks <= blocks + 4'd1;
        tail   <= '0;
      end else begin
        column <= column + 4'd1;
        if (tail != INVERSE_TAIL) begin
          tail <= tail + 5'd1;
        end
      end
    end
  end

  // READ PIPELINE
  logic             read_request;
  logic [6:0]       read_addr;
  logic [1:0]       read_valid;
  logic [1:0]       read_inverse;
  logic [1:0]       read_lane;
  logic [1:0]       read_first;
  logic [1:0][3:0]  read_number;
  logic [1:0][3:0]  read_column;
  logic [1:0]       read_select;

  assign read_request = forward_read | (inverse & reading);
  assign read_addr    = inverse ? {column, pair} : {forward_column, count[3:1]};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], read_request};
    end
  end

  if (LANES == 1) begin : g_one_lane_read
    assign read_lane = '0;
  end else begin : g_two_lanes_read
    always_ff @(posedge gclk) begin
      read_lane <= {read_lane[0], inverse ? pair[0] : count[0]};
    end
  end

  always_ff @(posedge gclk) begin
    read_inverse <= {read_inverse[0], inverse};
    read_first   <= {read_first[0], inverse ? (column == 4'd0) : (count[3:1] == 3'd0)};
    read_number  <= {read_number[0], inverse ? {1'b0, pair} : forward_column};
    read_column  <= {read_column[0], column};
    read_select  <= {read_select[0], select};
  end

  logic [63:0]      read_data;

  assign read_data = tr_rdata[read_select[1]];

  // FORWARD COLUMN SAMPLES
  logic [LANES-1:0][63:0] column_word;
  logic [LANES-1:0]       low_valid;
  logic [LANES-1:0]       high_valid;
  logic [LANES-1:0]       low_first;
  logic [LANES-1:0][3:0]  column_number;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      low_valid  <= '0;
      high_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        low_valid[l]  <= read_valid[1] & !read_inverse[1] & (read_lane[1] == 1'(l));
        high_valid[l] <= low_valid[l];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (read_valid[1] && !read_inverse[1] && read_lane[1] == 1'(l)) begin
        column_word[l]   <= read_data;
        low_first[l]     <= read_first[1];
        column_number[l] <= read_number[1];
      end
    end
  end

  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    logic [15:0] limited;
    limited = value[15:0];
    if (value[16] != value[15]) begin
      limited = {value[16], {15{!value[16]}}};
    end
    return limited;
  endfunction

  // INVERSE ROW SAMPLES
  // Bins 9 to 15 of a row pair are the conjugates of bins 7 to 1, so each word
  // read gives T(k) at once and T(16-k) into the mirror for later.
  logic [63:0]            row_word;
  logic                   row_valid;
  logic                   row_lane;
  logic                   row_first;
  logic [3:0]             row_column;
  logic [2:0]             row_pair;
  logic [15:0]            direct_re;
  logic [15:0]            direct_im;
  logic [15:0]            mirror_re;
  logic [15:0]            mirror_im;
  logic [31:0]            mirror [LANES][1:7];
  logic [LANES-1:0]       tail_active;
  logic [LANES-1:0][2:0]  tail_column;
  logic [LANES-1:0]       row_out_valid;
  logic [LANES-1:0]       row_out_first;
  logic [LANES-1:0][2:0]  row_out_pair;
  logic [LANES-1:0][31:0] row_out;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= read_valid[1] & read_inverse[1];
    end
  end

  if (LANES == 1) begin : g_one_lane_row
    assign row_lane = 1'b0;
  end else begin : g_two_lanes_row
    always_ff @(posedge gclk) begin
      row_lane <= read_lane[1];
    end
  end

  always_ff @(posedge gclk) begin
    row_word   <= read_data;
    row_first  <= read_first[1];
    row_column <= read_column[1];
    row_pair   <= read_number[1][2:0];
  end

  logic signed [16:0] direct_re_sum;
  logic signed [16:0] direct_im_sum;
  logic signed [16:0] mirror_re_sum;
  logic signed [16:0] mirror_im_sum;

  assign direct_re_sum = $signed({row_word[15], row_word[15:0]}) - $signed({row_word[63], row_word[63:48]});
  assign direct_im_sum = $signed({row_word[31], row_word[31:16]}) + $signed({row_word[47], row_word[47:32]});
  assign mirror_re_sum = $signed({row_word[15], row_word[15:0]}) + $signed({row_word[63], row_word[63:48]});
  assign mirror_im_sum = $signed({row_word[47], row_word[47:32]}) - $signed({row_word[31], row_word[31:16]});

  // Sums of two 16-bit values are limited to 16 bits before the row transform
  assign direct_re = saturate16(direct_re_sum);
  assign direct_im = saturate16(direct_im_sum);
  assign mirror_re = saturate16(mirror_re_sum);
  assign mirror_im = saturate16(mirror_im_sum);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      row_out_valid <= '0;
      tail_active   <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        row_out_valid[l] <= (row_valid & (row_lane == 1'(l))) | tail_active[l];
        if (row_valid && row_lane == 1'(l) && row_column == 4'd8) begin
          tail_active[l] <= 1'b1;
        end else if (tail_column[l] == 3'd1) begin
          tail_active[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      if (row_valid && row_lane == 1'(l)) begin
        if (row_column >= 4'd1 && row_column <= 4'd7) begin
          mirror[l][row_column[2:0]] <= {mirror_im, mirror_re};
        end
        row_out[l]                 <= {direct_im, direct_re};
        row_out_first[l]           <= row_first;
        row_out_pair[l]            <= row_pair;
        tail_column[l]             <= 3'd7;
      end else if (tail_active[l]) begin
        row_out[l]       <= mirror[l][tail_column[l]];
        row_out_first[l] <= 1'b0;
        tail_column[l]   <= tail_column[l] - 3'd1;
      end
    end
  end

  // PIPE B INPUTS
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      b_valid[l]   = low_valid[l] | high_valid[l] | row_out_valid[l];
      b_inverse[l] = row_out_valid[l];
      b_first[l]   = (low_valid[l] & low_first[l]) | (row_out_valid[l] & row_out_first[l]);
      if (row_out_valid[l]) begin
        b_re[l]  = row_out[l][15:0];
        b_im[l]  = row_out[l][31:16];
        b_tag[l] = {1'b1, 1'b0, row_out_pair[l], 3'd0};
      end else begin
        b_re[l]  = low_valid[l] ? column_word[l][15:0] : column_word[l][47:32];
        b_im[l]  = low_valid[l] ? column_word[l][31:16] : column_word[l][63:48];
        b_tag[l] = {1'b0, column_number[l], bank, ref_frame, last_frame};
      end
    end
  end

  // MACRO PORTS
  logic [1:0]            port_read;
  logic [1:0]            port_forward;
  logic [1:0][LANES-1:0] port_inverse;
  logic [1:0]            port_write;
  logic [1:0][6:0]       write_count;
  logic [1:0][LANES+1:0] port_access;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      port_read[m]    = read_request & (select == 1'(m));
      port_forward[m] = forward_write & (forward_entry[71] == 1'(m));
      for (int l = 0; l < LANES; l++) begin
        port_inverse[m][l] = inverse_write[l] & (inverse_select[l] == 1'(m));
      end
      port_write[m]  = port_forward[m] | (|port_inverse[m]);
      port_access[m] = {port_read[m], port_forward[m], port_inverse[m]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tr_ce       <= '0;
      tr_we       <= '0;
      write_count <= '0;
      write_done  <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        tr_ce[m]      <= port_read[m] | port_write[m];
        tr_we[m]      <= port_write[m];
        write_done[m] <= port_write[m] & (write_count[m] == 7'd71);
        if (port_write[m]) begin
          write_count[m] <= (write_count[m] == 7'd71) ? 7'd0 : write_count[m] + 7'd1;
        end
      end
    end
  end

  if (LANES == 1) begin : g_one_lane_port
    always_ff @(posedge gclk) begin
      for (int m = 0; m < 2; m++) begin
        if (port_forward[m]) begin
          tr_addr[m]  <= forward_entry[70:64];
          tr_wdata[m] <= forward_entry[63:0];
        end else if (port_inverse[m][0]) begin
          tr_addr[m]  <= inverse_addr[0];
          tr_wdata[m] <= inverse_word[0];
        end else begin
          tr_addr[m]  <= read_addr;
        end
      end
    end
  end else begin : g_two_lanes_port
    always_ff @(posedge gclk) begin
      for (int m = 0; m < 2; m++) begin
        if (port_forward[m]) begin
          tr_addr[m]  <= forward_entry[70:64];
          tr_wdata[m] <= forward_entry[63:0];
        end else if (port_inverse[m][0]) begin
          tr_addr[m]  <= inverse_addr[0];
          tr_wdata[m] <= inverse_word[0];
        end else if (port_inverse[m][1]) begin
          tr_addr[m]  <= inverse_addr[1];
          tr_wdata[m] <= inverse_word[1];
        end else begin
          tr_addr[m]  <= read_addr;
        end
      end
    end
  end

  // ACTIVITY
  assign active = (|split_valid) | (|a_valid) | !(&queue_empty) | forward_write | busy | job_valid
                | (|read_valid) | (|low_valid) | (|high_valid) | row_valid | (|row_out_valid) | (|tail_active)
                | (|tr_ce) | (|write_done) | (|job_release);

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
      for (int m = 0; m < 2; m++) begin
        // one access per macro and cycle
        assert ((port_access[m] & (port_access[m] - (LANES + 2)'(1))) == '0);
        // pipe A writes a macro only after pipe B's last read of it
        assert (!(port_write[m] && busy && select == 1'(m)
                  && (inverse ? (blocks != 4'd8 || reading) : (count < FORWARD_LAST))));
      end
      for (int l = 0; l < 2; l++) begin
        // word queue
        assert (!split_valid[l] || queue_level[l] != 3'd4);
      end
      for (int l = 0; l < LANES; l++) begin
        // lane input
        assert (!(low_valid[l] | high_valid[l]) || !row_out_valid[l]);
      end
    end
  end

endmodule
