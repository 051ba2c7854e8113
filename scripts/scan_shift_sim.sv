// Shifts a pseudo-random pattern through every scan chain of the final netlist.
`timescale 1ns / 1ps
module scan_shift_sim;

  localparam int CHAINS = 8;
  localparam int EXTRA = 128;  // bits checked beyond each chain's own length

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Shift mode: both clocks at 10 ns, scan_en and scan_mode high, resets idle.
  mfnr dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  int unsigned length [CHAINS];
  int unsigned longest;
  bit sent [CHAINS][$];
  int unsigned checked [CHAINS];
  int unsigned errors [CHAINS];
  logic [31:0] lfsr = 32'h1;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $fatal(1, "no length given for scan chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // A bit applied before rising edge k leaves a chain of L flops after edge
    // k + L - 1, inverted when L is odd, since every SDFH stores its QN's input.
    for (int cycle = 1; cycle <= longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - 1 - int'(length[chain]) + 1;
        if (first >= 1) begin
          bit expected;
          expected = sent[chain][first - 1] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle - 1, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        sent[chain].push_back(lfsr[0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA) begin
        $fatal(1, "scan chain %0d failed", chain);
      end
    end
    $display("scan shift: %0d chains passed", CHAINS);
    $finish;
  end

endmodule
