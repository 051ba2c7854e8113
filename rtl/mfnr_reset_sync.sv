// Reset synchronizer for assertion and release, bypassed in scan mode.
module mfnr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic port_rst_n   // for the port handshakes alone
);

  // Both edges of the reset pass two ordinary flip-flops, so the clock must
  // run while the reset is asserted and every flop stays scan-replaceable.
  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk) begin
    stage1_reg <= rst_async_n;
    stage2_reg <= stage1_reg;
  end

  // SCAN BYPASS
  // The bypass is built from kit cells that synthesis keeps, so that case
  // analysis on scan_mode cuts the raw reset at one gate in functional mode.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_bypass_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_async_n),
    .B1 (scan_mode_n),
    .B2 (stage2_reg),
    .Y  (rst_n)
  );

  // The handshake outputs are gated by the register itself, never by the scan
  // bypass, so test mode has no path from the reset pin to an output port.
  assign port_rst_n = stage2_reg;

endmodule
