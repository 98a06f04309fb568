// ----------------------------------------------------------------------
// hnf_telemetry_pipe.sv
// Two register stages on the telemetry bus
// ----------------------------------------------------------------------

module hnf_telemetry_pipe
  import hnf_pkg::*;
(
  input  logic [GROUPS-1:0]         clk,
  input  logic [TELEMETRY_BITS-1:0] telem_in,
  output logic [TELEMETRY_BITS-1:0] telem_out
);

  localparam int GROUP_BITS = TELEMETRY_BITS / GROUPS;

  logic [TELEMETRY_BITS-1:0] middle_q;

  // Quarters on the group clocks, no reset
  for (genvar group = 0; group < GROUPS; group++) begin : g_quarter
    always_ff @(posedge clk[group]) begin
      middle_q[group*GROUP_BITS +: GROUP_BITS]  <= telem_in[group*GROUP_BITS +: GROUP_BITS];
      telem_out[group*GROUP_BITS +: GROUP_BITS] <= middle_q[group*GROUP_BITS +: GROUP_BITS];
    end
  end

endmodule
