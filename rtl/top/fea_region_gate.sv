// ============================================================================
// fea_region_gate.sv : clock gate with its free-running enable register
// ============================================================================

module fea_region_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_q;

  // enable register, open in reset
  always_ff @(posedge clk) begin
    enable_q <= request | ~rst_n;
  end

  fea_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
