// Behavioural model of the ASAP7 LVT inverter for simulation of the RTL.
module INVx1_ASAP7_75t_L (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
