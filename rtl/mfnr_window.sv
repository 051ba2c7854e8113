// Raised-cosine window and row-pair packing into the lanes of pipe A.
module mfnr_window
  import mfnr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [3:0][11:0]       in_sample,
  input  logic [5:0]             in_beat,
  input  logic                   in_ref,
  input  logic                   in_last_frame,

  output logic                   head_valid,
  output logic [2:0]             head_pair,
  output logic                   head_ref,
  output logic                   head_last_frame,
  input  logic                   issue,

  output logic [LANES-1:0]       out_valid,
  output logic [LANES-1:0]       out_first,
  output logic [LANES-1:0][2:0]  out_pair,
  output logic [LANES-1:0][15:0] out_re,
  output logic [LANES-1:0][15:0] out_im
);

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

  // COEFFICIENTS
  // Coefficient H(r, c) for the folded indices r, c = 0..7, since the window is
  // symmetric about 7.5. The values are floor(w(r) w(c) 65536 + 0.5) with
  // w(n) = 0.5 - 0.5 cos(2 pi (n + 0.5) / 16), evaluated in double precision.
  function automatic logic [15:0] coefficient_of(input logic [3:0] row, input logic [3:0] col);
    logic [2:0] r;
    logic [2:0] c;
    logic [15:0] coefficient;
    r = row[3] ? ~row[2:0] : row[2:0];
    c = col[3] ? ~col[2:0] : col[2:0];
    case ({r, c})
      6'o00: coefficient = 16'd6;
      6'o01: coefficient = 16'd53;
      6'o02: coefficient = 16'd140;
      6'o03: coefficient = 16'd253;
      6'o04: coefficient = 16'd376;
      6'o05: coefficient = 16'd490;
      6'o06: coefficient = 16'd577;
      6'o07: coefficient = 16'd624;
      6'o10: coefficient = 16'd53;
      6'o11: coefficient = 16'd465;
      6'o12: coefficient = 16'd1227;
      6'o13: coefficient = 16'd2223;
      6'o14: coefficient = 16'd3300;
      6'o15: coefficient = 16'd4295;
      6'o16: coefficient = 16'd5057;
      6'o17: coefficient = 16'd5469;
      6'o20: coefficient = 16'd140;
      6'o21: coefficient = 16'd1227;
      6'o22: coefficient = 16'd3236;
      6'o23: coefficient = 16'd5861;
      6'o24: coefficient = 16'd8702;
      6'o25: coefficient = 16'd11327;
      6'o26: coefficient = 16'd13336;
      6'o27: coefficient = 16'd14423;
      6'o30: coefficient = 16'd253;
      6'o31: coefficient = 16'd2223;
      6'o32: coefficient = 16'd5861;
      6'o33: coefficient = 16'd10615;
      6'o34: coefficient = 16'd15760;
      6'o35: coefficient = 16'd20514;
      6'o36: coefficient = 16'd24153;
      6'o37: coefficient = 16'd26122;
      6'o40: coefficient = 16'd376;
      6'o41: coefficient = 16'd3300;
      6'o42: coefficient = 16'd8702;
      6'o43: coefficient = 16'd15760;
      6'o44: coefficient = 16'd23400;
      6'o45: coefficient = 16'd30459;
      6'o46: coefficient = 16'd35861;
      6'o47: coefficient = 16'd38784;
      6'o50: coefficient = 16'd490;
      6'o51: coefficient = 16'd4295;
      6'o52: coefficient = 16'd11327;
      6'o53: coefficient = 16'd20514;
      6'o54: coefficient = 16'd30459;
      6'o55: coefficient = 16'd39646;
      6'o56: coefficient = 16'd46678;
      6'o57: coefficient = 16'd50483;
      6'o60: coefficient = 16'd577;
      6'o61: coefficient = 16'd5057;
      6'o62: coefficient = 16'd13336;
      6'o63: coefficient = 16'd24153;
      6'o64: coefficient = 16'd35861;
      6'o65: coefficient = 16'd46678;
      6'o66: coefficient = 16'd54957;
      6'o67: coefficient = 16'd59437;
      6'o70: coefficient = 16'd624;
      6'o71: coefficient = 16'd5469;
      6'o72: coefficient = 16'd14423;
      6'o73: coefficient = 16'd26122;
      6'o74: coefficient = 16'd38784;
      6'o75: coefficient = 16'd50483;
      6'o76: coefficient = 16'd59437;
      6'o77: coefficient = 16'd64283;
      default: coefficient = 16'd0;
    endcase
    return coefficient;
  endfunction

  // ROW-PAIR SLOTS
  logic [11:0]      slot_data [4][2][16];
  logic [3:0]       slot_full;
  logic [3:0]       slot_busy;
  logic [2:0]       slot_pair [4];
  logic [3:0]       slot_ref;
  logic [3:0]       slot_last;
  logic [1:0]       read_slot;
  logic [1:0]       write_slot;
  logic             write;

  assign write_slot = in_beat[4:3];
  assign in_ready   = !(slot_full[write_slot] | slot_busy[write_slot]);
  assign write      = in_valid & in_ready;

  always_ff @(posedge gclk) begin
    if (write) begin
      for (int i = 0; i < 4; i++) begin
        slot_data[write_slot][in_beat[2]][{in_beat[1:0], 2'(i)}] <= in_sample[i];
      end
      slot_pair[write_slot] <= in_beat[5:3];
      slot_ref[write_slot]  <= in_ref;
      slot_last[write_slot] <= in_last_frame;
    end
  end

  assign head_valid      = slot_full[read_slot];
  assign head_pair       = slot_pair[read_slot];
  assign head_ref        = slot_ref[read_slot];
  assign head_last_frame = slot_last[read_slot];

  // STREAMS
  // With two lanes, lane l streams the slots of pairs p % 2 = l and keeps the
  // upper slot bit. With one lane, the lane streams every slot and keeps both.
  logic [LANES-1:0]      stream_active;
  logic [LANES-1:0][3:0] stream_col;
  logic [1:0]            stream_slot;
  logic [LANES-1:0][2:0] stream_pair;
  logic [LANES-1:0][1:0] stream_source;  // slot that each lane reads
  logic                  issue_lane;

  if (LANES == 1) begin : g_one_lane
    assign issue_lane       = 1'b0;
    assign stream_source[0] = stream_slot;
  end else begin : g_two_lanes
    assign issue_lane = read_slot[0];
    for (genvar lane = 0; lane < LANES; lane++) begin : g_source
      assign stream_source[lane] = {stream_slot[lane], 1'(lane)};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot_full     <= '0;
      slot_busy     <= '0;
      read_slot     <= '0;
      stream_active <= '0;
    end else begin
      if (write && in_beat[2:0] == 3'd7) begin
        slot_full[write_slot] <= 1'b1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (stream_active[l] && stream_col[l] == 4'd15) begin
          stream_active[l]            <= 1'b0;
          slot_busy[stream_source[l]] <= 1'b0;
        end
      end
      if (issue) begin
        slot_full[read_slot]      <= 1'b0;
        slot_busy[read_slot]      <= 1'b1;
        read_slot                 <= read_slot + 2'd1;
        stream_active[issue_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      stream_col[l] <= stream_col[l] + 4'd1;
    end
    if (issue) begin
      stream_col[issue_lane]  <= '0;
      stream_pair[issue_lane] <= slot_pair[read_slot];
    end
  end

  if (LANES == 1) begin : g_one_lane_slot
    always_ff @(posedge gclk) begin
      if (issue) begin
        stream_slot <= read_slot;
      end
    end
  end else begin : g_two_lanes_slot
    always_ff @(posedge gclk) begin
      if (issue) begin
        stream_slot[read_slot[0]] <= read_slot[1];
      end
    end
  end

  // SAMPLE AND COEFFICIENT SELECT
  logic [LANES-1:0]       select_valid;
  logic [LANES-1:0]       select_first;
  logic [LANES-1:0][2:0]  select_pair;
  logic [LANES-1:0][11:0] select_even;
  logic [LANES-1:0][11:0] select_odd;
  logic [LANES-1:0][15:0] select_h_even;
  logic [LANES-1:0][15:0] select_h_odd;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      select_valid <= '0;
    end else begin
      select_valid <= stream_active;
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      select_first[l]  <= stream_col[l] == 4'd0;
      select_pair[l]   <= stream_pair[l];
      select_even[l]   <= slot_data[stream_source[l]][0][stream_col[l]];
      select_odd[l]    <= slot_data[stream_source[l]][1][stream_col[l]];
      select_h_even[l] <= coefficient_of({stream_pair[l], 1'b0}, stream_col[l]);
      select_h_odd[l]  <= coefficient_of({stream_pair[l], 1'b1}, stream_col[l]);
    end
  end

  // PARTIAL PRODUCTS
  // Each coefficient is split into slices of 6, 6 and 4 bits, so that no
  // product in this stage is wider than 12 x 6.
  logic [LANES-1:0]       product_valid;
  logic [LANES-1:0]       product_first;
  logic [LANES-1:0][2:0]  product_pair;
  logic [LANES-1:0][17:0] even_low;
  logic [LANES-1:0][17:0] even_middle;
  logic [LANES-1:0][15:0] even_high;
  logic [LANES-1:0][17:0] odd_low;
  logic [LANES-1:0][17:0] odd_middle;
  logic [LANES-1:0][15:0] odd_high;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= select_valid;
    end
  end

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      product_first[l] <= select_first[l];
      product_pair[l]  <= select_pair[l];
      even_low[l]      <= select_even[l] * select_h_even[l][5:0];
      even_middle[l]   <= select_even[l] * select_h_even[l][11:6];
      even_high[l]     <= select_even[l] * select_h_even[l][15:12];
      odd_low[l]       <= select_odd[l] * select_h_odd[l][5:0];
      odd_middle[l]    <= select_odd[l] * select_h_odd[l][11:6];
      odd_high[l]      <= select_odd[l] * select_h_odd[l][15:12];
    end
  end

  // ROUNDED SUM
  logic [LANES-1:0][27:0] even_sum;
  logic [LANES-1:0][27:0] odd_sum;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      even_sum[l] = {even_high[l], 12'd0} + {4'd0, even_middle[l], 6'd0} + {10'd0, even_low[l]} + 28'd32768;
      odd_sum[l]  = {odd_high[l], 12'd0} + {4'd0, odd_middle[l], 6'd0} + {10'd0, odd_low[l]} + 28'd32768;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= product_valid;
    end
  end

  logic [LANES-1:0][11:0] even_sample;
  logic [LANES-1:0][11:0] odd_sample;

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      out_first[l]   <= product_first[l];
      out_pair[l]    <= product_pair[l];
      even_sample[l] <= even_sum[l][27:16];
      odd_sample[l]  <= odd_sum[l][27:16];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      out_re[l] = {4'd0, even_sample[l]};
      out_im[l] = {4'd0, odd_sample[l]};
    end
  end

  // ACTIVITY
  assign active = in_valid | issue | (|stream_active) | (|select_valid) | (|product_valid) | (|out_valid);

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
      issue_has_data: assert (!issue || head_valid);
      issue_lane_idle: assert (!issue || !stream_active[issue_lane] || stream_col[issue_lane] == 4'd15);
    end
  end

endmodule
