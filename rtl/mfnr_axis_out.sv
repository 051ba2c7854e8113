// Output FIFO and the registered 32-bit output stream.
module mfnr_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [1:0]  in_user,

  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // Two beats keep the stream at one beat a cycle with in_ready taken from a
  // register. The block waits in the overlap-add's output block instead.
  localparam int DEPTH        = 2;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // CLOCK GATE
  logic                  gclk;
  logic                  enable;
  logic [POINTER_BITS:0] count;
  logic                  tvalid_reg;

  assign enable = !rst_n || in_valid || (count != '0) || tvalid_reg;

  mfnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // STORAGE
  logic [34:0]             beats [DEPTH];
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic                    push;
  logic                    pop;

  assign in_ready = count != (POINTER_BITS + 1)'(DEPTH);
  assign push     = in_valid && in_ready;
  assign pop      = (count != '0) && (!tvalid_reg || m_axis_tready);

  always_ff @(posedge gclk) begin
    if (push) begin
      beats[write_ptr] <= {in_user, in_last, in_data};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tvalid_reg   <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (pop) begin
      tvalid_reg   <= 1'b1;
      m_axis_tlast <= beats[read_ptr][32];
    end else if (m_axis_tready) begin
      tvalid_reg <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      m_axis_tuser <= beats[read_ptr][34:33];
      m_axis_tdata <= beats[read_ptr][31:0];
    end
  end

  // TVALID falls in the cycle in which the synchronized reset asserts.
  assign m_axis_tvalid = tvalid_reg && port_rst_n;

  // ASSERTIONS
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
      count_in_range: assert (count <= (POINTER_BITS + 1)'(DEPTH));
    end
  end

endmodule
