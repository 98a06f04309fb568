// ----------------------------------------------------------------------
// hnf_counter.sv
// 48-bit event counter with registered carries
// ----------------------------------------------------------------------

module hnf_counter
  import hnf_pkg::*;
#(
  parameter int INCREMENT_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [INCREMENT_BITS-1:0] increment,
  output logic [COUNTER_BITS-1:0]   count
);

  localparam int PARTS = COUNTER_BITS / 16;

  logic [INCREMENT_BITS-1:0] increment_held;
  logic [15:0]               part  [PARTS];
  logic [PARTS-1:0]          carry;
  logic [16:0]               sum   [PARTS];

  // ------------------------------------------------------------------
  // Split count
  // ------------------------------------------------------------------
  // Each 16-bit part takes the carry of the part below one cycle late, to keep the
  // 48-bit count within one core cycle. The count is exact when part p is read p
  // cycles after part 0.
  assign sum[0] = {1'b0, part[0]} + 17'(increment_held);

  for (genvar p = 1; p < PARTS; p++) begin : g_sum
    assign sum[p] = {1'b0, part[p]} + 17'(carry[p-1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      increment_held <= '0;
    else
      increment_held <= increment;
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part[p]  <= '0;
        carry[p] <= 1'b0;
      end else begin
        part[p]  <= sum[p][15:0];
        carry[p] <= sum[p][16];
      end
    end

    assign count[16*p+15:16*p] = part[p];
  end

endmodule
