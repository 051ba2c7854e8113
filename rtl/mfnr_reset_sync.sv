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

  assign rst_n = scan_mode ? rst_async_n : stage2_reg;

  // The handshake outputs are gated by the register itself, never by the scan
  // bypass, so test mode has no path from the reset pin to an output port.
  assign port_rst_n = stage2_reg;

endmodule
