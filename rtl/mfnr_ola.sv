// Half-overlap sums in the strip buffer and assembly of the output blocks.
module mfnr_ola
  import mfnr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             tile_start,
  input  mfnr_tile_t       tile,
  output logic             tile_ready,
  input  logic             block_issue,
  output logic             block_ready,

  input  logic [LANES-1:0]       in_valid,
  input  logic [LANES-1:0][2:0]  in_pair,
  input  logic [LANES-1:0][1:0]  in_group,
  input  logic [LANES-1:0][63:0] in_even,
  input  logic [LANES-1:0][63:0] in_odd,

  output logic [1:0]       ola_ce,
  output logic [1:0]       ola_we,
  output logic [1:0][7:0]  ola_addr,
  output logic [1:0][63:0] ola_wdata,
  input  logic [1:0][63:0] ola_rdata,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [31:0]      out_data,
  output logic             out_last,
  output logic [1:0]       out_user
);

  // Words that the input buffer holds, a power of two. Every issued row-pair
  // block reserves four of them until they have been read back for their sums.
  localparam int INPUT_WORDS = 16;
  localparam int SLOT_BITS   = $clog2(INPUT_WORDS);

  // Operations on one row of four columns. The upper bit of a kind marks a write.
  localparam logic [1:0] KIND_DROP   = 2'd0;  // outside the buffer, no access
  localparam logic [1:0] KIND_OUTPUT = 2'd1;  // read, add, send to the output block
  localparam logic [1:0] KIND_ADD    = 2'd2;  // read, add, write back
  localparam logic [1:0] KIND_STORE  = 2'd3;  // write the tile's samples

  typedef struct packed {
    logic [1:0] kind;
    logic       macro;
    logic [1:0] pair;    // row pair within the macro's eight rows
    logic [4:0] column;  // word column, strip column / 4
    logic [1:0] plane;
  } word_t;

  typedef struct packed {
    logic [1:0] kind;
    logic       macro;
    logic [7:0] addr;
    logic [1:0] plane;
  } op_t;

  // CLOCK GATE
  logic gclk;
  logic enable;
  logic busy;

  assign enable = !rst_n || tile_start || block_issue || (in_valid != '0) || busy;

  mfnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // TILE CONTEXT
  logic       first_row;     // tile row 0 of the strip
  logic       odd_tile_row;  // the upper macro is u_ola1
  logic [3:0] tile_col;
  logic [1:0] plane;
  logic       tile_open;
  logic [4:0] word_count;
  logic [5:0] word_total;

  assign word_total = {1'b0, word_count} + 6'($countones(in_valid));

  always_ff @(posedge gclk) begin
    if (tile_start) begin
      first_row    <= tile.tile_row == '0;
      odd_tile_row <= tile.tile_row[0];
      tile_col     <= tile.tile_col;
      plane        <= tile.plane;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tile_open  <= 1'b0;
      word_count <= '0;
    end else if (tile_start) begin
      tile_open  <= 1'b1;
      word_count <= '0;
    end else begin
      word_count <= word_total[4:0];
      if (word_total[5]) begin
        tile_open <= 1'b0;
      end
    end
  end

  assign tile_ready = !tile_open;

  // QUADRANT RULES
  // Rows 0 to 7 of the tile fall in the upper macro, u_ola(j % 2), and rows 8
  // to 15 in the lower one. Column groups 0 and 1 are the left half.
  logic              first_col;
  logic              sends_block;
  logic [3:0]        left_col;
  word_t [LANES-1:0] arriving;
  logic [LANES-1:0]  keep;
  logic [LANES-1:0]  drop;

  assign first_col   = tile_col == '0;
  assign sends_block = !first_row && !first_col;
  assign left_col    = tile_col - 4'd1;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      unique case ({in_pair[l][2], in_group[l][1]})
        2'b00: arriving[l].kind = sends_block ? KIND_OUTPUT : KIND_DROP;
        2'b01: arriving[l].kind = first_row ? KIND_STORE : KIND_ADD;
        2'b10: arriving[l].kind = first_col ? KIND_DROP : KIND_ADD;
        default: arriving[l].kind = KIND_STORE;
      endcase
      arriving[l].macro  = odd_tile_row ^ in_pair[l][2];
      arriving[l].pair   = in_pair[l][1:0];
      arriving[l].column = {in_group[l][1] ? tile_col : left_col, in_group[l][0]};
      arriving[l].plane  = plane;
      keep[l] = in_valid[l] && (arriving[l].kind != KIND_DROP);
      drop[l] = in_valid[l] && (arriving[l].kind == KIND_DROP);
    end
  end

  // INPUT BUFFER
  logic [127:0]         slot_data [INPUT_WORDS];
  word_t                slot_word [INPUT_WORDS];
  logic [SLOT_BITS-1:0] write_ptr;
  logic [SLOT_BITS-1:0] second_ptr;

  assign second_ptr = write_ptr + SLOT_BITS'(keep[0]);

  // The second lane's word goes in the slot after the first lane's.
  if (LANES == 1) begin : g_one_lane_slot
    always_ff @(posedge gclk) begin
      if (keep[0]) begin
        slot_data[write_ptr] <= {in_odd[0], in_even[0]};
        slot_word[write_ptr] <= arriving[0];
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        write_ptr <= '0;
      end else begin
        write_ptr <= second_ptr;
      end
    end
  end else begin : g_two_lanes_slot
    always_ff @(posedge gclk) begin
      if (keep[0]) begin
        slot_data[write_ptr] <= {in_odd[0], in_even[0]};
        slot_word[write_ptr] <= arriving[0];
      end
      if (keep[1]) begin
        slot_data[second_ptr] <= {in_odd[1], in_even[1]};
        slot_word[second_ptr] <= arriving[1];
      end
    end

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        write_ptr <= '0;
      end else begin
        write_ptr <= second_ptr + SLOT_BITS'(keep[1]);
      end
    end
  end

  // ISSUE
  // One row a cycle leaves the head word, the even row first. A read waits
  // while its macro takes a write in the same cycle. It never meets a pending
  // write to its own word: the words of one tile are distinct, a tile starts
  // after every word of the previous one, and with the column groups in order
  // the read comes at least three rows after the write that it depends on.
  logic [SLOT_BITS-1:0] issue_ptr;
  logic [SLOT_BITS:0]   stored;
  logic                 second_row;
  word_t                head;
  logic [7:0]           head_addr;
  logic                 head_reads;
  logic                 write_due;
  logic                 hazard;
  logic                 block_wait;
  logic                 issue;
  logic                 pop;
  logic [4:0]           output_issued;
  logic [3:1]           stage_valid;
  op_t                  stage1;
  op_t                  stage2;
  op_t                  stage3;
  logic [3:1]           stage_writes;

  assign stage_writes[1] = stage_valid[1] && stage1.kind[1];
  assign stage_writes[2] = stage_valid[2] && stage2.kind[1];
  assign stage_writes[3] = stage_valid[3] && stage3.kind[1];

  assign head       = slot_word[issue_ptr];
  assign head_addr  = {head.pair, second_row, head.column};
  assign head_reads = head.kind == KIND_OUTPUT || head.kind == KIND_ADD;
  assign write_due  = stage_writes[3] && (stage3.macro == head.macro);
  assign hazard     = (stage_writes[1] && stage1.macro == head.macro && stage1.addr == head_addr)
                   || (stage_writes[2] && stage2.macro == head.macro && stage2.addr == head_addr);
  assign block_wait = (head.kind == KIND_OUTPUT) && output_issued[4];
  assign issue      = (stored != '0) && !(head_reads && write_due) && !block_wait;
  assign pop        = issue && second_row;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      issue_ptr  <= '0;
      second_row <= 1'b0;
      stored     <= '0;
    end else begin
      if (issue) begin
        second_row <= !second_row;
      end
      if (pop) begin
        issue_ptr <= issue_ptr + 1'b1;
      end
      stored <= stored + (SLOT_BITS + 1)'($countones(keep)) - (SLOT_BITS + 1)'(pop);
    end
  end

  // PIPELINE
  // Issue, macro read, read data registered, sum and write, so a write lands
  // three cycles after the read of its word.
  logic [SLOT_BITS-1:0] stage1_slot;
  logic [SLOT_BITS-1:0] stage2_slot;
  logic [63:0]          read_word;
  logic [63:0]          tile_word;
  logic [63:0]          sum;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], issue};
    end
  end

  always_ff @(posedge gclk) begin
    stage1.kind  <= head.kind;
    stage1.macro <= head.macro;
    stage1.addr  <= head_addr;
    stage1.plane <= head.plane;
    stage1_slot  <= issue_ptr;
    stage2       <= stage1;
    stage2_slot  <= stage1_slot;
    stage3       <= stage2;
    read_word    <= ola_rdata[stage2.macro];
    tile_word    <= stage2.addr[5] ? slot_data[stage2_slot][127:64] : slot_data[stage2_slot][63:0];
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [16:0] total;
      total = {read_word[16*s+15], read_word[16*s +: 16]} + {tile_word[16*s+15], tile_word[16*s +: 16]};
      if (stage3.kind == KIND_STORE) begin
        sum[16*s +: 16] = tile_word[16*s +: 16];
      end else if (total[16] != total[15]) begin
        sum[16*s +: 16] = {total[16], {15{total[15]}}};
      end else begin
        sum[16*s +: 16] = total[15:0];
      end
    end
  end

  // MACRO ACCESS
  logic [1:0]      access_ce;
  logic [1:0]      access_we;
  logic [1:0][7:0] access_addr;
  logic [63:0]     access_wdata;
  logic [1:0]      write_now;
  logic [1:0]      read_now;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_now[m] = stage_writes[3] && (stage3.macro == 1'(m));
      read_now[m]  = issue && head_reads && (head.macro == 1'(m));
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      access_ce <= '0;
      access_we <= '0;
    end else begin
      access_ce <= write_now | read_now;
      access_we <= write_now;
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 2; m++) begin
      access_addr[m] <= write_now[m] ? stage3.addr : head_addr;
    end
    if (stage_writes[3]) begin
      access_wdata <= sum;
    end
  end

  assign ola_ce    = access_ce;
  assign ola_we    = access_we;
  assign ola_addr  = access_addr;
  assign ola_wdata = {access_wdata, access_wdata};

  // CREDITS
  logic [SLOT_BITS:0] reserved;
  logic               release_word;

  assign release_word = stage_valid[2] && stage2.addr[5];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (block_issue ? (SLOT_BITS + 1)'(4) : '0)
                - (SLOT_BITS + 1)'($countones(drop)) - (SLOT_BITS + 1)'(release_word);
    end
  end

  assign block_ready = reserved <= (SLOT_BITS + 1)'(INPUT_WORDS - 4);

  // OUTPUT BLOCK
  // The top-left sums come in the order of the input words, the two lanes
  // interleaved, so the block is assembled here and sent in raster order once
  // all 16 rows of four columns are in.
  logic [63:0] block_word [16];
  logic [1:0]  block_plane;
  logic [4:0]  output_done;
  logic [4:0]  beat;
  logic        block_full;
  logic        load_beat;
  logic [63:0] beat_word;

  assign block_full = output_done[4];
  assign load_beat  = block_full && (!out_valid || out_ready);
  assign beat_word  = block_word[beat[4:1]];

  always_ff @(posedge gclk) begin
    if (stage_valid[3] && stage3.kind == KIND_OUTPUT) begin
      block_word[{stage3.addr[7:5], stage3.addr[0]}] <= sum;
      block_plane <= stage3.plane;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      output_issued <= '0;
      output_done   <= '0;
      beat          <= '0;
    end else if (load_beat && beat == 5'd31) begin
      output_issued <= '0;
      output_done   <= '0;
      beat          <= '0;
    end else begin
      if (issue && head.kind == KIND_OUTPUT) begin
        output_issued <= output_issued + 5'd1;
      end
      if (stage_valid[3] && stage3.kind == KIND_OUTPUT) begin
        output_done <= output_done + 5'd1;
      end
      if (load_beat) begin
        beat <= beat + 5'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_beat) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_beat) begin
      out_data <= beat[0] ? beat_word[63:32] : beat_word[31:0];
      out_last <= beat == 5'd31;
      out_user <= block_plane;
    end
  end

  assign busy = (stored != '0) || (stage_valid != '0) || (access_ce != '0)
             || block_full || (out_valid && out_ready);

  // ASSERTIONS
  // Checks start once a reset has been seen, because a random power-up state
  // breaks these invariants until then.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      one_access_ola0: assert (!(write_now[0] && read_now[0]));
      one_access_ola1: assert (!(write_now[1] && read_now[1]));
      issue_with_credit: assert (!block_issue || block_ready);
      start_when_ready: assert (!tile_start || (tile_ready && in_valid == '0));
      words_in_tile: assert (in_valid == '0 || tile_open);
      no_pending_write: assert (!(issue && head_reads && hazard));
      credit_in_range: assert (reserved <= (SLOT_BITS + 1)'(INPUT_WORDS));
    end
  end

endmodule
