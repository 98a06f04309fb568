// ----------------------------------------------------------------------
// hnf_sync.sv
// Two-flop synchronizer for one bit
// ----------------------------------------------------------------------

module hnf_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // Keep both stages unreset and free of logic, so the crossing check sees a plain chain
  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
