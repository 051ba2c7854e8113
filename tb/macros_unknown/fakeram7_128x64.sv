// Simulation model of the fakeram7_128x64 single-port RAM macro, with read data unknown after a cycle without a read.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [128];

  // A write cycle also reads, and returns the word as it was before the write.
  // With ce_in low the read data is unknown. Verilator has two states, so a
  // new random word stands in for it in every such cycle.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
`ifdef VERILATOR
      rd_out <= {$urandom, $urandom};
`else
      rd_out <= 'x;
`endif
    end
  end

endmodule
