// ============================================================================
// fea_lane_interleaver.sv : truth input register and four-branch interleaver
// ============================================================================

module fea_lane_interleaver (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         gate_open,
  input  logic         reset,
  input  logic         test_enable,

  input  logic [169:0] truth_data,
  input  logic [16:0]  truth_mask,
  input  logic         truth_valid,
  input  logic         truth_start,

  output logic         word_valid,
  output logic         word_start,
  input  logic [1:0]   word_phase,

  output logic [169:0] packed_data,
  output logic [16:0]  packed_flags,
  output logic [109:0] tail_data,
  output logic [10:0]  tail_flags
);

  logic [169:0] word_data;
  logic [16:0]  word_flags;
  logic         word_clk;
  logic [169:0] history_data  [12];
  logic [16:0]  history_flags [12];
  logic [169:0] branch_data;
  logic [16:0]  branch_flags;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    word_data  <= truth_data;
    word_flags <= truth_mask;

    if (reset) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_valid <= truth_valid;
      word_start <= truth_start;
    end
  end

  // ==========================================================================
  // Word gate
  // ==========================================================================

  // The history and the packed word move only on valid words. A gate costs
  // far less than a load multiplexer on each of these 2,552 flops. The gate
  // takes the partition's free clock with the core gate's enable folded in,
  // rather than sitting behind the core gate, so that its registers do not
  // carry two gates' delay.
  fea_clock_gate u_word_gate (
    .clk         (free_clk),
    .enable      (gate_open && (word_valid || reset)),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  // ==========================================================================
  // History of twelve words
  // ==========================================================================

  // Odd entries (ages 2, 4 .. 12) hold the complement. The library's flops
  // drive QN alone, so each stage then loads its neighbour's output without
  // an inverter, and the taps at ages 4, 8 and 12 read true.
  always_ff @(posedge word_clk) begin
    history_data[0]  <= word_data;
    history_flags[0] <= word_flags;

    for (int age = 1; age < 12; age++) begin
      history_data[age]  <= ~history_data[age - 1];
      history_flags[age] <= ~history_flags[age - 1];
    end
  end

  // ==========================================================================
  // Branch taps
  // ==========================================================================

  // share symbol i of word c comes from 4 * ((c + i) mod 4) words earlier
  always_comb begin
    for (int symbol = 0; symbol < 17; symbol++) begin
      case (2'(word_phase + 2'(symbol)))
        2'd0: begin
          branch_data[symbol * 10 +: 10] = word_data[symbol * 10 +: 10];
          branch_flags[symbol]           = word_flags[symbol];
        end
        2'd1: begin
          branch_data[symbol * 10 +: 10] = ~history_data[3][symbol * 10 +: 10];
          branch_flags[symbol]           = ~history_flags[3][symbol];
        end
        2'd2: begin
          branch_data[symbol * 10 +: 10] = ~history_data[7][symbol * 10 +: 10];
          branch_flags[symbol]           = ~history_flags[7][symbol];
        end
        default: begin
          branch_data[symbol * 10 +: 10] = ~history_data[11][symbol * 10 +: 10];
          branch_flags[symbol]           = ~history_flags[11][symbol];
        end
      endcase
    end
  end

  // ==========================================================================
  // Symbol packer
  // ==========================================================================

  // the gearbox takes symbols 6 to 16 of the word before as its residue
  always_ff @(posedge word_clk) begin
    packed_data  <= branch_data;
    packed_flags <= branch_flags;
    tail_data    <= packed_data[169:60];
    tail_flags   <= packed_flags[16:6];
  end

endmodule
