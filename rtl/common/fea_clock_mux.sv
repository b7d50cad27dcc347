// ============================================================================
// fea_clock_mux.sv : functional or scan clock select
// ============================================================================

module fea_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // test_mode is static in every mode, so the select never switches under a
  // running clock. The AND-OR cell in SLVT is instantiated because synthesis
  // maps the mux to a slow OA222 with a consensus term, and this cell sits
  // on every trunk path.
  assign functional_select = ~test_mode;

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
