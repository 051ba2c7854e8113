// Simulation model of the fakeregfile_128x64 two-port register file macro, with read data unknown after a cycle without a read.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // WRITE PORT
  // A mask bit of 1 writes its data bit.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read in the cycle of a write to the same address returns the old word.
  // With ren_in low the read data is unknown. Verilator has two states, so a
  // new random word stands in for it in every such cycle.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
`ifdef VERILATOR
      rdata_out <= {$urandom, $urandom};
`else
      rdata_out <= 'x;
`endif
    end
  end

endmodule
