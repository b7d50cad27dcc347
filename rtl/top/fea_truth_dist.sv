// ============================================================================
// fea_truth_dist.sv : truth pin register and lane swizzle
// ============================================================================

module fea_truth_dist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1359:0]     truth_data,
  input  logic [135:0]      truth_mask,
  input  logic              truth_valid,
  input  logic              truth_start,
  output logic [7:0][169:0] share_data,
  output logic [7:0][16:0]  share_mask,
  output logic              share_valid,
  output logic              share_start
);

  logic [1359:0] pin_data;
  logic [135:0]  pin_mask;
  logic          pin_valid;
  logic          pin_start;

  // pin register
  always_ff @(posedge clk) begin
    pin_data <= truth_data;
    pin_mask <= truth_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_start <= 1'b0;
    end else begin
      pin_valid <= truth_valid;
      pin_start <= truth_start;
    end
  end

  // swizzle register, symbol 8i+k to lane k slot i
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar symbol = 0; symbol < 17; symbol++) begin : g_symbol
      always_ff @(posedge clk) begin
        share_data[lane][10*symbol +: 10] <= pin_data[10*(8*symbol + lane) +: 10];
        share_mask[lane][symbol]          <= pin_mask[8*symbol + lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_valid <= 1'b0;
      share_start <= 1'b0;
    end else begin
      share_valid <= pin_valid;
      share_start <= pin_start;
    end
  end

endmodule
