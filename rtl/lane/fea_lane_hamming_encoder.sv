// ============================================================================
// fea_lane_hamming_encoder.sv : extended Hamming (128,120) encoder, two stages
// ============================================================================

module fea_lane_hamming_encoder (
  input  logic         clk,

  input  logic [119:0] payload,
  input  logic [11:0]  flags,

  output logic [127:0] codeword,
  output logic [3:0]   flag_count
);

  logic [127:1] placed;
  logic [127:1] with_parity;
  logic [127:1] partial;
  logic [3:0]   partial_flag_count;

  // ==========================================================================
  // Data placement
  // ==========================================================================

  // data bits fill every position that is not a power of two, in order
  always_comb begin
    int data_index;

    placed     = '0;
    data_index = 0;

    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        placed[position] = payload[data_index];
        data_index++;
      end
    end
  end

  // ==========================================================================
  // Stage 1, Hamming parity
  // ==========================================================================

  // parity bit 2^r clears the XOR of every position with bit r set
  always_comb begin
    with_parity = placed;

    for (int check = 0; check < 7; check++) begin
      for (int position = 1; position < 128; position++) begin
        if (((position >> check) & 1) == 1) begin
          with_parity[1 << check] = with_parity[1 << check] ^ placed[position];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    partial            <= with_parity;
    partial_flag_count <= 4'($countones(flags));
  end

  // ==========================================================================
  // Stage 2, overall parity
  // ==========================================================================

  always_ff @(posedge clk) begin
    codeword[127:1] <= partial;
    codeword[0]     <= ^partial;
    flag_count      <= partial_flag_count;
  end

endmodule
