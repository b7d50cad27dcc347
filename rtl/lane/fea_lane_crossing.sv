// ============================================================================
// fea_lane_crossing.sv : write pointer and start address into core
// ============================================================================

module fea_lane_crossing (
  input  logic       clk,
  input  logic       reset,
  input  logic       accept,
  input  logic       clear,

  input  logic [7:0] lane_write_pointer_gray,
  input  logic [7:0] lane_start_pointer,
  input  logic       lane_start_valid,
  input  logic       lane_start_toggle,

  output logic [7:0] write_pointer,
  output logic [7:0] start_pointer,
  output logic       start_valid
);

  logic [7:0] pointer_gray;
  logic [7:0] pointer_binary;
  logic       toggle_sync;
  logic       toggle_seen;
  logic       start_event;

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_pointer_sync
    fea_sync2 u_sync (
      .clk (clk),
      .d   (lane_write_pointer_gray[bit_index]),
      .q   (pointer_gray[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      pointer_binary[bit_index] = ^(pointer_gray >> bit_index);
    end
  end

  always_ff @(posedge clk) begin
    write_pointer <= pointer_binary;
  end

  // ==========================================================================
  // Start address
  // ==========================================================================

  fea_sync2 u_toggle_sync (
    .clk (clk),
    .d   (lane_start_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  assign start_event = toggle_sync != toggle_seen;

  // The held address and valid bit changed with the toggle, two or more
  // cycles before the event, so they are stable when they are taken here.
  // Events are still tracked while not accepted, to avoid a late false one.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      start_valid <= 1'b0;
    end else if (start_event && accept) begin
      start_valid <= lane_start_valid;
    end

    if (start_event && accept && lane_start_valid) begin
      start_pointer <= lane_start_pointer;
    end
  end

endmodule
