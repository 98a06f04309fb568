// ----------------------------------------------------------------------
// AND2x2_ASAP7_75t_R.v
// Behavioural two-input AND gate for four-state simulation
// ----------------------------------------------------------------------

module AND2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule
