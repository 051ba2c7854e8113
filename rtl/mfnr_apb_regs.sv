// APB registers and the configuration handshake into the core clock domain.
module mfnr_apb_regs
  import mfnr_pkg::*;
(
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        port_prst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output mfnr_cfg_t   cfg_next,
  output logic        cfg_next_valid,
  input  logic        cfg_take,
  input  logic        cfg_active,
  input  logic        tag_err,
  output logic        tag_clear
);

  // REGISTER MAP
  localparam logic [5:0] WORD_CTRL     = 6'd0;
  localparam logic [5:0] WORD_STATUS   = 6'd1;
  localparam logic [5:0] WORD_FRAMES   = 6'd2;
  localparam logic [5:0] WORD_GEOMETRY = 6'd3;
  localparam logic [5:0] WORD_SHRINK   = 6'd4;
  localparam logic [5:0] WORD_NOISE0   = 6'd5;
  localparam logic [5:0] WORD_NOISE3   = 6'd8;

  // APB ACCESS
  logic [5:0] word;
  logic       mapped;
  logic       write;
  logic       pready_reg;
  logic       pslverr_reg;
  logic [31:0] prdata_reg;
  logic [31:0] read_value;

  assign word   = apb_paddr[7:2];
  assign mapped = (apb_paddr[1:0] == 2'b00) && (word <= WORD_NOISE3);
  assign write  = apb_psel && apb_penable && apb_pready && apb_pwrite && mapped;

  // Ready rises in the cycle after a setup phase, or after an access phase
  // that found it low because its setup phase fell in reset.
  always_ff @(posedge pclk) begin
    pready_reg  <= apb_psel && !(apb_penable && apb_pready);
    pslverr_reg <= apb_psel && !mapped;
    prdata_reg  <= (apb_psel && !apb_pwrite && mapped) ? read_value : '0;
  end

  assign apb_pready  = pready_reg && port_prst_n;
  assign apb_pslverr = pslverr_reg;
  assign apb_prdata  = prdata_reg;

  // SHADOW CONFIGURATION
  mfnr_cfg_t shadow;
  logic [1:0] noise_index;

  assign noise_index = 2'(word - WORD_NOISE0);

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      shadow <= CFG_RESET;
    end else if (write) begin
      case (word)
        WORD_FRAMES: begin
          shadow.frames_m1 <= apb_pwdata[2:0];
        end
        WORD_GEOMETRY: begin
          shadow.cols <= apb_pwdata[3:0];
          shadow.rows <= apb_pwdata[15:8];
        end
        WORD_SHRINK: begin
          shadow.shrink <= apb_pwdata[7:0];
        end
        WORD_CTRL, WORD_STATUS: begin
        end
        default: begin
          shadow.noise_scale[noise_index]  <= apb_pwdata[15:0];
          shadow.noise_offset[noise_index] <= apb_pwdata[31:16];
        end
      endcase
    end
  end

  // COMMIT AND REQUEST
  logic      commit_write;
  logic      busy;
  logic      req_reg;
  logic      committed_valid;
  logic      commit_err;
  logic      ack_seen;
  logic      need_seen;
  logic      queued_seen;
  logic      active_seen;
  logic      tag_err_seen;
  mfnr_cfg_t committed;  // no reset, held from one commit to the next

  assign commit_write = write && (word == WORD_CTRL) && apb_pwdata[0];
  assign busy         = req_reg || ack_seen;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      req_reg         <= 1'b0;
      committed_valid <= 1'b0;
      commit_err      <= 1'b0;
    end else begin
      if (commit_write && busy) begin
        commit_err <= 1'b1;
      end else if (write && (word == WORD_STATUS) && apb_pwdata[9]) begin
        commit_err <= 1'b0;
      end
      if (commit_write && !busy) begin
        committed_valid <= 1'b1;
      end
      if (req_reg && ack_seen) begin
        req_reg <= 1'b0;
      end else if (!busy && (commit_write || (need_seen && committed_valid))) begin
        req_reg <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (commit_write && !busy) begin
      committed <= shadow;
    end
  end

  // TAG_ERR CLEAR REQUEST
  // A write of 1 to STATUS bit 8 raises the request for one pclk cycle. It
  // needs no reset, since no write completes while presetn holds pready low.
  logic tag_clear_req;

  always_ff @(posedge pclk) begin
    tag_clear_req <= write && (word == WORD_STATUS) && apb_pwdata[8];
  end

  // STATUS
  always_comb begin
    read_value = '0;
    case (word)
      WORD_STATUS: begin
        read_value[0] = busy;
        read_value[1] = queued_seen;
        read_value[2] = active_seen;
        read_value[8] = tag_err_seen;
        read_value[9] = commit_err;
      end
      WORD_FRAMES: begin
        read_value[2:0] = shadow.frames_m1;
      end
      WORD_GEOMETRY: begin
        read_value[3:0]  = shadow.cols;
        read_value[15:8] = shadow.rows;
      end
      WORD_SHRINK: begin
        read_value[7:0] = shadow.shrink;
      end
      WORD_CTRL: begin
      end
      default: begin
        read_value = {shadow.noise_offset[noise_index], shadow.noise_scale[noise_index]};
      end
    endcase
  end

  // CORE TO APB SYNCHRONIZERS
  // These and the request synchronizer take no reset, so that each level is
  // current when a reset of either domain ends. A stale acknowledge after
  // presetn would otherwise complete the next commit without a transfer.
  logic       ack_reg;
  logic       need_reg;
  logic       active_reg;
  logic       tag_err_reg;

  mfnr_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_reg),
    .q     (ack_seen)
  );

  mfnr_sync #(
    .WIDTH (4)
  ) u_sync_status (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({need_reg, cfg_next_valid, active_reg, tag_err_reg}),
    .q     ({need_seen, queued_seen, active_seen, tag_err_seen})
  );

  // CORE SIDE
  logic req_seen;
  logic capture;
  logic need_next;
  logic core_enable;
  logic core_gclk;

  mfnr_sync #(
    .WIDTH (1)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_reg),
    .q     (req_seen)
  );

  // The committed set is taken only into an empty queue. need_next falls with
  // the acknowledge, so the APB side sees it low before the handshake ends and
  // never sends the same set twice.
  assign capture   = req_seen && !ack_reg && !cfg_next_valid;
  assign need_next = !cfg_active && !cfg_next_valid && !ack_reg;

  assign core_enable = !rst_n || (req_seen != ack_reg) || cfg_take || (need_next != need_reg)
                    || (cfg_active != active_reg) || (tag_err != tag_err_reg);

  mfnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gclk        (core_gclk)
  );

  always_ff @(posedge core_gclk) begin
    if (!rst_n) begin
      ack_reg        <= 1'b0;
      cfg_next_valid <= 1'b0;
      need_reg       <= 1'b0;
      active_reg     <= 1'b0;
      tag_err_reg    <= 1'b0;
    end else begin
      if (capture) begin
        ack_reg        <= 1'b1;
        cfg_next_valid <= 1'b1;
      end else begin
        if (!req_seen) begin
          ack_reg <= 1'b0;
        end
        if (cfg_take) begin
          cfg_next_valid <= 1'b0;
        end
      end
      need_reg    <= need_next;
      active_reg  <= cfg_active;
      tag_err_reg <= tag_err;
    end
  end

  always_ff @(posedge core_gclk) begin
    if (capture) begin
      cfg_next <= committed;
    end
  end

  // TAG_ERR CLEAR
  // The request is at least one pclk cycle long, so each clear gives one
  // rising edge after the synchronizer and one clk cycle of tag_clear. These
  // take no reset, so that the core reset neither drops nor repeats a clear.
  logic tag_clear_seen;
  logic tag_clear_last;

  mfnr_sync #(
    .WIDTH (1)
  ) u_sync_clear (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tag_clear_req),
    .q     (tag_clear_seen)
  );

  always_ff @(posedge clk) begin
    tag_clear_last <= tag_clear_seen;
  end

  assign tag_clear = tag_clear_seen && !tag_clear_last;

endmodule
