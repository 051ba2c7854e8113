// Four-state check that no control output of the netlist is unknown after reset.
`timescale 1ns / 1ps
module four_state_sim;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int PCLK_RESET = 4;   // both resets low for the longer minimum, 4 pclk cycles
  localparam int PCLK_AFTER = 20;  // pclk cycles checked after release

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  // Every input but the clocks and resets is held low: no stream, no APB
  // access, functional mode.
  mfnr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (6'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (8'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  int unknown = 0;
  bit released = 1'b0;

  always @(negedge clk) begin
    if (released && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out[6:0]})) begin
      if (unknown < 10) begin
        $display("%t core outputs unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out[6:0] %b",
                 $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out[6:0]);
      end
      unknown++;
    end
  end

  always @(negedge pclk) begin
    if (released && $isunknown({apb_pready, apb_pslverr, scan_out[7]})) begin
      if (unknown < 10) begin
        $display("%t APB outputs unknown: apb_pready %b apb_pslverr %b scan_out[7] %b",
                 $realtime, apb_pready, apb_pslverr, scan_out[7]);
      end
      unknown++;
    end
  end

  initial begin
    repeat (PCLK_RESET) @(posedge pclk);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    repeat (PCLK_AFTER) @(posedge pclk);
    if (unknown != 0) begin
      $error("%0d samples of control outputs unknown after reset", unknown);
      $fatal(1, "four-state check failed");
    end
    $display("four-state: no control output unknown in %0d pclk cycles after reset", PCLK_AFTER);
    $finish;
  end

endmodule
