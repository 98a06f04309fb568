// ----------------------------------------------------------------------
// hnf_ring_reset.sv
// Node and delayed shadow resets of one level
// ----------------------------------------------------------------------

module hnf_ring_reset (
  input  logic clk,
  input  logic ring_rst_n,
  output logic node_rst_n,
  output logic shadow_rst_n
);

  logic       node_reset;
  logic       node_reset_next;
  logic       shadow_reset;
  logic [3:0] reset_age;

  // ------------------------------------------------------------------
  // Reset sequence
  // ------------------------------------------------------------------
  // Hold the nodes in reset until the shadow reset has been sampled once, so that a
  // copy already under way in the core domain finishes before the shadow values change
  assign node_reset_next = !ring_rst_n | (node_reset & !reset_age[3]);

  always_ff @(posedge clk) begin
    node_reset   <= node_reset_next;
    shadow_reset <= node_reset_next & reset_age[2];
  end

  // Restart the age while the level reset is low, so that the age is known
  // after one cycle of reset even from an unknown power-up state
  always_ff @(posedge clk) begin
    if (!ring_rst_n)
      reset_age <= 4'b0001;
    else if (node_reset)
      reset_age <= {reset_age[2:0], 1'b1};
    else
      reset_age <= 4'b0000;
  end

  assign node_rst_n   = !node_reset;
  assign shadow_rst_n = !shadow_reset;

endmodule
