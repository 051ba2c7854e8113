// Two-port 128x64 register file, the fakeregfile_128x64 macro.
module mfnr_regfile_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // READ AFTER PENDING WRITE
  // A read-modify-write reads at cycle t-3 and writes at t. Every other read of
  // the written address must lie outside cycles t-2 to t+1, where it would see
  // the value before the pending write or race the write itself.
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
      if (write_enable && read_enable) begin
        read_at_write: assert (read_addr != write_addr);
      end
      if (write_enable && $past(read_enable, 1)) begin
        read_one_before_write: assert ($past(read_addr, 1) != write_addr);
      end
      if (write_enable && $past(read_enable, 2)) begin
        read_two_before_write: assert ($past(read_addr, 2) != write_addr);
      end
      if (read_enable && $past(write_enable, 1)) begin
        read_after_write: assert (read_addr != $past(write_addr, 1));
      end
    end
  end

endmodule
