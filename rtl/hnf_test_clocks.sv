// ----------------------------------------------------------------------
// hnf_test_clocks.sv
// Clock root muxes and shift phase enables
// ----------------------------------------------------------------------

module hnf_test_clocks (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       core_trunk_clk,
  output logic       ring_trunk_clk,
  output logic [3:0] phase_enable,
  output logic [1:0] scan_phase
);

  logic       shift_select;
  logic [1:0] phase_count;

  // ------------------------------------------------------------------
  // Root muxes
  // ------------------------------------------------------------------
  assign shift_select = test_mode & scan_en;

  hnf_clock_mux u_core_root_mux (
    .clk_a   (clk),
    .clk_b   (test_clk),
    .select  (shift_select),
    .clk_out (core_trunk_clk)
  );

  hnf_clock_mux u_ring_root_mux (
    .clk_a   (ring_clk),
    .clk_b   (test_clk),
    .select  (shift_select),
    .clk_out (ring_trunk_clk)
  );

  // ------------------------------------------------------------------
  // Phase counter
  // ------------------------------------------------------------------
  // Keep these two flops out of the scan chains, because they make the
  // shift phases. Clock them at the depth of the leaf gates, so that a new
  // count reaches each leaf latch only after the latch has closed. Clear
  // them asynchronously, because outside shift the trunk carries clk, which
  // may be stopped.
  always_ff @(posedge core_trunk_clk or negedge scan_en) begin
    if (!scan_en)
      phase_count <= 2'd0;
    else
      phase_count <= phase_count + 2'd1;
  end

  assign scan_phase = phase_count;

  // ------------------------------------------------------------------
  // Phase enables
  // ------------------------------------------------------------------
  for (genvar g = 0; g < 4; g++) begin : g_phase
    assign phase_enable[g] = !shift_select | (phase_count == 2'(g));
  end

endmodule
