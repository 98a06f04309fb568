// ----------------------------------------------------------------------
// INVx1_ASAP7_75t_R.v
// Behavioural inverter for four-state simulation
// ----------------------------------------------------------------------

module INVx1_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
