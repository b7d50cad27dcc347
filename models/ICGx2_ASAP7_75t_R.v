// ============================================================================
// ICGx2_ASAP7_75t_R.v : clock gate cell model for own simulations
// ============================================================================

// The sign-off bench supplies the kit cells itself, so this model is listed
// only in the project's own simulation file lists.
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
