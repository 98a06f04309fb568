// ----------------------------------------------------------------------
// hnf_snapshot_clear.sv
// Snapshot clear after a core reset, behind ring refusal
// ----------------------------------------------------------------------

module hnf_snapshot_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic snapshot_start,
  output logic clear,

  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_refuse
);

  logic need;
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------
  // A core reset only asks for the clear. The snapshot registers are cleared
  // after the reset has ended and once the ring side has acknowledged, so that
  // no accepted read samples them while they change. A request is raised only
  // while the acknowledge is seen low, so a late acknowledge of the previous
  // clear is never taken for this one. A snapshot that starts first makes
  // the clear unnecessary and cancels it.
  assign clear = request & acknowledge_seen & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      need <= 1'b1;
    else if (clear || snapshot_start)
      need <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (clear || snapshot_start)
      request <= 1'b0;
    else if (need && !acknowledge_seen)
      request <= 1'b1;
  end

  hnf_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // ------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------
  // The acknowledge follows the first refusal by one edge, by which time the
  // last read taken before it has registered its data.
  hnf_sync u_request_sync (
    .clk (ring_clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;
  end

  assign ring_refuse = request_seen | acknowledge;

endmodule
