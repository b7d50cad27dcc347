// ============================================================================
// fea_clock_mux.sv : functional or scan clock select
// ============================================================================

module fea_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so the select never switches under a running clock
  assign clk_out = test_mode ? scan_clk : functional_clk;

endmodule
