module nio_test_clock_select (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // The select is static in every mode, so an AND-OR mux is enough. The
  // cells are placed by hand to keep the clock path to one known gate.
  logic functional;

  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (functional),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
