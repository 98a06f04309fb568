// ----------------------------------------------------------------------
// hnf_reset_sync.sv
// Reset synchronizer, asynchronous in, synchronous out
// ----------------------------------------------------------------------

module hnf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // Both edges of the reset are synchronized, because the scan flops have no asynchronous reset
  hnf_sync u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

endmodule
