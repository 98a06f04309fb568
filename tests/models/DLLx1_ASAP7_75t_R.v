// ----------------------------------------------------------------------
// DLLx1_ASAP7_75t_R.v
// Behavioural low-transparent latch for four-state simulation
// ----------------------------------------------------------------------

module DLLx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg Q
);

  // Open while CLK is low
  always @(CLK or D)
    if (CLK == 1'b0)
      Q <= D;
    else if (CLK !== 1'b1 && Q !== D)
      Q <= 1'bx;

endmodule
