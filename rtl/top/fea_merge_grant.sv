// ============================================================================
// fea_merge_grant.sv : entry port grants, at most one record a cycle
// ============================================================================

module fea_merge_grant (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0][1:0] entry_valid,
  input  logic [7:0][1:0] entry_next,
  input  logic            room,
  output logic [7:0]      entry_ready
);

  logic [2:0]      first_lane;
  logic [7:0]      free;
  logic [7:0]      single;
  logic [7:0]      pair;
  logic [7:0][7:0] ahead;
  logic [7:0][3:0] singles_ahead;
  logic [7:0][3:0] pairs_ahead;
  logic [3:0]      pairs;
  logic [2:0]      single_slots;
  logic [7:0]      single_grant;
  logic [7:0]      pair_grant;

  // entries each lane can move next cycle
  // The grant is registered, so a port that is empty or whose entries move
  // now is judged by the slots that it will hold next, which the lane sends
  // ahead. Any other port keeps its slots until it is served.
  for (genvar lane = 0; lane < 8; lane++) begin : g_demand
    assign free[lane] = !entry_valid[lane][0] || entry_ready[lane];

    always_comb begin
      if (free[lane]) begin
        pair[lane]   = entry_next[lane][1];
        single[lane] = entry_next[lane][0] && !entry_next[lane][1];
      end else begin
        pair[lane]   = entry_valid[lane][1];
        single[lane] = entry_valid[lane][0] && !entry_valid[lane][1];
      end
    end
  end

  // lanes served no later in the rotating order
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        ahead[lane][other] = (3'(other) - first_lane) <= (3'(lane) - first_lane);
      end
    end
  end

  // two pairs, then singles up to a full record
  // Every grant of a cycle lands in the same record, so the merge nodes never stall.
  always_comb begin
    pairs = 4'd0;
    for (int other = 0; other < 8; other++) begin
      pairs = pairs + 4'(pair[other]);
    end
    single_slots = (pairs >= 4'd2) ? 3'd1 : (pairs == 4'd1) ? 3'd3 : 3'd5;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      singles_ahead[lane] = 4'd0;
      pairs_ahead[lane]   = 4'd0;
      for (int other = 0; other < 8; other++) begin
        singles_ahead[lane] = singles_ahead[lane] + 4'(ahead[lane][other] && single[other]);
        pairs_ahead[lane]   = pairs_ahead[lane] + 4'(ahead[lane][other] && pair[other]);
      end
      pair_grant[lane]   = pair[lane] && (pairs_ahead[lane] <= 4'd2);
      single_grant[lane] = single[lane] && (singles_ahead[lane] <= 4'(single_slots));
    end
  end

  // ready registers and priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= 8'd0;
      first_lane  <= 3'd0;
    end else begin
      entry_ready <= room ? (pair_grant | single_grant) : 8'd0;
      first_lane  <= first_lane + 3'd1;
    end
  end

endmodule
