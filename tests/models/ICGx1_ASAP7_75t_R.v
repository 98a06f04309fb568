// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v
// Behavioural clock gate for four-state simulation
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Latch open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
