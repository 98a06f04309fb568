// ----------------------------------------------------------------------
// hnf_clock_mux.sv
// Two-input clock mux from AO22 and inverter
// ----------------------------------------------------------------------

module hnf_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Change select only while both clocks are stopped low, because the AO22 can pass a glitch
  INVx1_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
