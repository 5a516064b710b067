// Clock select for the APB flops: pclk in function, clk in test mode
module cse_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic selected_clk
);

  logic functional_mode;

  // The kit has no clock mux cell, so we build one from fixed cells that synthesis
  // cannot merge into other logic. test_mode is static within a mode, so the select
  // needs no glitch protection.
  INVx1_ASAP7_75t_L select_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_L select_gate (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (functional_clk),
    .B2 (functional_mode),
    .Y  (selected_clk)
  );

endmodule
