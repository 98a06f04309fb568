// ----------------------------------------------------------------------
// hnf_clock_leaf.sv
// Leaf clock gate from latch and AND
// ----------------------------------------------------------------------

module hnf_clock_leaf (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic enable_latched;

  // Use a discrete latch and AND here, not an ICG. Func holds the enable
  // at 1, and OpenSTA passes no rising edge through an ICG whose ENA or SE
  // is held at 1, but it does through an AND.
  DLLx1_ASAP7_75t_R u_latch (
    .D   (enable),
    .CLK (clk),
    .Q   (enable_latched)
  );

  AND2x2_ASAP7_75t_R u_and (
    .A (clk),
    .B (enable_latched),
    .Y (gated_clk)
  );

endmodule
