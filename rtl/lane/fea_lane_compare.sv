// ============================================================================
// fea_lane_compare.sv : compare register, codeword index and superframe
// ============================================================================

module fea_lane_compare (
  input  logic         clk,
  input  logic         reset,
  input  logic         halt,

  input  logic [1:0]   codeword_valid,
  input  logic         codeword_start,
  input  logic         codeword_first,
  input  logic [127:0] truth_codeword0,
  input  logic [3:0]   flag_count0,
  input  logic [127:0] truth_codeword1,
  input  logic [3:0]   flag_count1,
  output logic [1:0]   codeword_phase,

  input  logic [127:0] raw_codeword0,
  input  logic [1:0]   outcome0,
  input  logic [127:0] raw_codeword1,
  input  logic [1:0]   outcome1,

  output logic [1:0]   cmp_valid,
  output logic [1:0]   cmp_first,
  output logic [127:0] cmp_error0,
  output logic [127:0] cmp_error1,
  output logic [1:0]   cmp_outcome0,
  output logic [1:0]   cmp_outcome1,
  output logic [3:0]   cmp_flags0,
  output logic [3:0]   cmp_flags1,
  output logic [7:0]   cmp_index0,
  output logic [7:0]   cmp_index1,
  output logic [7:0]   cmp_superframe0,
  output logic [7:0]   cmp_superframe1
);

  logic [7:0] next_index;
  logic [1:0] next_phase;
  logic [7:0] superframe;
  logic [7:0] slot_index;
  logic [7:0] slot_superframe;
  logic       first_codeword;

  // ==========================================================================
  // Codeword index and superframe
  // ==========================================================================

  assign slot_index     = codeword_start ? 8'd0 : next_index;
  assign codeword_phase = codeword_start ? 2'd0 : next_phase;

  always_comb begin
    slot_superframe = superframe;

    if (codeword_start) begin
      slot_superframe = codeword_first ? 8'd0 : superframe + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (codeword_valid[0]) begin
      next_index <= slot_index + 8'd1 + {7'd0, codeword_valid[1]};
      superframe <= slot_superframe;

      case ({codeword_valid[1], codeword_phase})
        3'b0_00: next_phase <= 2'd1;
        3'b0_01: next_phase <= 2'd2;
        3'b0_10: next_phase <= 2'd0;
        3'b1_00: next_phase <= 2'd2;
        3'b1_01: next_phase <= 2'd0;
        default: next_phase <= 2'd1;
      endcase
    end
  end

  // ==========================================================================
  // Compare register
  // ==========================================================================

  // only slot 0 can open a stream, because a start word ends one codeword
  assign first_codeword = codeword_valid[0] && codeword_start && codeword_first;

  always_ff @(posedge clk) begin
    if (reset || halt) begin
      cmp_valid    <= 2'b00;
      cmp_first[0] <= 1'b0;
    end else begin
      cmp_valid    <= codeword_valid;
      cmp_first[0] <= first_codeword;
    end

    cmp_error0      <= truth_codeword0 ^ raw_codeword0;
    cmp_error1      <= truth_codeword1 ^ raw_codeword1;
    cmp_outcome0    <= outcome0;
    cmp_outcome1    <= outcome1;
    cmp_flags0      <= flag_count0;
    cmp_flags1      <= flag_count1;
    cmp_index0      <= slot_index;
    cmp_index1      <= slot_index + 8'd1;
    cmp_superframe0 <= slot_superframe;
  end

  assign cmp_first[1]    = 1'b0;
  assign cmp_superframe1 = cmp_superframe0;

endmodule
