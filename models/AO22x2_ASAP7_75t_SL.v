// ============================================================================
// AO22x2_ASAP7_75t_SL.v : AND-OR cell model for own simulations
// ============================================================================

// The sign-off bench supplies the kit cells itself, so this model is listed
// only in the project's own simulation file lists.
module AO22x2_ASAP7_75t_SL (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
