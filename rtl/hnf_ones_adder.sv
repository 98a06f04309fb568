// ----------------------------------------------------------------------
// hnf_ones_adder.sv
// 16-bit ones' complement adder with end-around carry
// ----------------------------------------------------------------------

module hnf_ones_adder (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);

  logic [16:0] plain;
  logic [15:0] incremented;

  // Both carry-in cases in parallel
  // Select by the carry out instead of adding it back, so that the end-
  // around carry costs one mux level. A sum of exactly 0xFFFF has no carry
  // out and stays 0xFFFF, so the result is 0x0000 only when a and b are.
  assign plain       = {1'b0, a} + {1'b0, b};
  assign incremented = a + b + 16'd1;
  assign sum         = plain[16] ? incremented : plain[15:0];

endmodule
