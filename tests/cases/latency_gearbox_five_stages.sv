// ============================================================================
// latency_gearbox_five_stages.sv : gearbox with five added payload stages
// ============================================================================

module fea_lane_gearbox (
  input  logic         clk,

  input  logic [169:0] packed_data,
  input  logic [16:0]  packed_flags,
  input  logic [109:0] tail_data,
  input  logic [10:0]  tail_flags,
  input  logic [3:0]   shift,

  output logic [119:0] payload0,
  output logic [11:0]  flags0,
  output logic [119:0] payload1,
  output logic [11:0]  flags1
);

  logic [279:0] window_data;
  logic [27:0]  window_flags;
  logic [239:0] shifted_data;
  logic [23:0]  shifted_flags;

  // ==========================================================================
  // Window shift
  // ==========================================================================

  // Window symbols 0 to 10 are the residue of the word before and 11 to 27
  // the current word. A shift of 11 - r drops all but the r residue symbols.
  assign window_data  = {packed_data, tail_data};
  assign window_flags = {packed_flags, tail_flags};

  assign shifted_data  = 240'(window_data >> (shift * 10));
  assign shifted_flags = 24'(window_flags >> shift);

  // ==========================================================================
  // Payload register and five more stages
  // ==========================================================================

  localparam int EXTRA = 5;

  logic [263:0] stage [EXTRA];

  always_ff @(posedge clk) begin
    stage[0] <= {shifted_flags, shifted_data};
    for (int index = 1; index < EXTRA; index++) begin
      stage[index] <= stage[index - 1];
    end
    {flags1, flags0, payload1, payload0} <= stage[EXTRA - 1];
  end

endmodule
