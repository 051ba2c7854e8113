// Behavioural model of the ASAP7 SLVT integrated clock gate for simulation of the RTL.
module ICGx2_ASAP7_75t_SL (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // The enable latch is open while CLK is low, so an enable that changes
  // after a rising edge reaches GCLK only at the next one.
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
