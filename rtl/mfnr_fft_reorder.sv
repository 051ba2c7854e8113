// Output reorder of an FFT lane from bit-reversed to natural or split order.
module mfnr_fft_reorder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [1:0]         in_flags,   // bit 0 inverse, bit 1 split order
  input  logic signed [18:0] in_re,
  input  logic signed [18:0] in_im,
  output logic               out_valid,
  output logic [3:0]         out_index,
  output logic [15:0]        out_re,
  output logic [15:0]        out_im,
  output logic               busy
);

  // ARRIVAL POSITION
  logic [3:0] count;
  logic       last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      count <= count + 4'd1;
    end
  end

  assign last = in_valid & (count == 4'd15);

  // SATURATION
  // The inverse output is conj(sat16(g)), so its imaginary part never
  // reaches -32768.
  logic signed [18:0] value_im;
  logic [15:0]        write_re;
  logic [15:0]        write_im;

  function automatic logic [15:0] saturate(input logic signed [18:0] value, input logic conjugate);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32767 && conjugate) begin
      return 16'h8001;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign value_im = in_flags[0] ? -in_im : in_im;
  assign write_re = saturate(in_re, 1'b0);
  assign write_im = saturate(value_im, in_flags[0]);

  // SLOT MAP
  // A single buffer serves back-to-back blocks: each sample of a block is
  // written into the slot that the previous block frees in the same cycle.
  // The map gives the slot of each arrival and is permuted at every block end.
  // Arrival 0 is bin 0 in both orders, so its slot is always 0 and only
  // entries 1 to 15 are held.
  logic [3:0] slot_map [1:15];
  logic [3:0] slot_of [16];

  function automatic logic [3:0] bit_reverse(input logic [3:0] index);
    return {index[0], index[1], index[2], index[3]};
  endfunction

  function automatic logic [3:0] split_bin(input logic [3:0] position);
    if (position == 4'd0) begin
      return 4'd0;
    end else if (position == 4'd1) begin
      return 4'd8;
    end else if (position[0]) begin
      return 4'd0 - 4'(position[3:1]);
    end else begin
      return 4'(position[3:1]);
    end
  endfunction

  always_comb begin
    slot_of[0] = 4'd0;
    for (int j = 1; j < 16; j++) begin
      slot_of[j] = slot_map[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 1; j < 16; j++) begin
        slot_map[j] <= 4'(j);
      end
    end else if (last) begin
      for (int j = 1; j < 16; j++) begin
        if (in_flags[1]) begin
          slot_map[j] <= slot_of[bit_reverse(split_bin(4'(j)))];
        end else begin
          slot_map[j] <= slot_of[bit_reverse(4'(j))];
        end
      end
    end
  end

  // SLOTS
  logic [15:0] slot_re [16];
  logic [15:0] slot_im [16];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot_re[slot_of[count]] <= write_re;
      slot_im[slot_of[count]] <= write_im;
    end
  end

  // READ
  logic       reading;
  logic [3:0] read_count;
  logic       read_split;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      read_count <= '0;
    end else if (last) begin
      reading    <= 1'b1;
      read_count <= '0;
    end else if (reading) begin
      reading    <= read_count != 4'd15;
      read_count <= read_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      read_split <= in_flags[1];
    end
  end

  always_ff @(posedge clk) begin
    out_re    <= slot_re[slot_of[read_count]];
    out_im    <= slot_im[slot_of[read_count]];
    out_index <= read_split ? split_bin(read_count) : read_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= reading;
    end
  end

  assign busy = reading | out_valid;

endmodule
