// Test clock mux

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // The kit has no mux cell, so an AO22 takes both clocks and a separate
  // inverter makes the functional select. test_mode is static in every mode.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A  (test_mode),
    .Y  (func_select)
  );

  // AO22 as a clock mux
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
