// Shared types and constants of the merge engine.

// A build for one lane defines MFNR_LANES as 1.
`ifndef MFNR_LANES
`define MFNR_LANES 2
`endif

package mfnr_pkg;

  // LANES
  // Lanes of each FFT pipe and of the merge, 1 or 2. The macros and their
  // address maps are those of two lanes, and with one lane it does the work of
  // both in turn, the logical lane of a block following its pair or column.
  localparam int LANES = `MFNR_LANES;

  // CONFIGURATION SET
  typedef struct packed {
    logic [3:0][15:0] noise_offset;
    logic [3:0][15:0] noise_scale;
    logic [7:0]       shrink;
    logic [7:0]       rows;
    logic [3:0]       cols;
    logic [2:0]       frames_m1;
  } mfnr_cfg_t;

  localparam int CFG_BITS = $bits(mfnr_cfg_t);

  localparam mfnr_cfg_t CFG_RESET = '{
    noise_offset: '0,
    noise_scale:  '0,
    shrink:       8'h10,
    rows:         8'd191,
    cols:         4'd15,
    frames_m1:    3'd7
  };

  // TILE CONTEXT
  typedef struct packed {
    logic [7:0] tile_row;
    logic [3:0] tile_col;
    logic [7:0] rows;
    logic [3:0] cols;
    logic [1:0] plane;
    logic [2:0] frames_m1;
  } mfnr_tile_t;

  // PIPELINE LATENCIES
  localparam int FFT_LATENCY   = 39;  // first input sample of a block to first output sample
  localparam int SPLIT_LATENCY = 1;   // first sample to first word
  localparam int MERGE_LATENCY = 12;  // bin in to merged bin out

endpackage
