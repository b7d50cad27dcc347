// ============================================================================
// fea_lane_port.sv : lane clock root, reset and raw port registers
// ============================================================================

module fea_lane_port (
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         lane_enable,
  input  logic [191:0] lane_raw,
  input  logic [3:0]   lane_status,
  output logic         lane_clk_root,
  output logic [191:0] raw_q,
  output logic [3:0]   status_q
);

  logic lane_rst_n_sync;
  logic enable_sync;
  logic port_clk;

  // clock root and reset
  fea_clock_mux u_clock_mux (
    .functional_clk (lane_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (lane_clk_root)
  );

  fea_reset_sync u_reset_sync (
    .clk         (lane_clk_root),
    .rst_n_async (lane_rst_n),
    .rst_n_sync  (lane_rst_n_sync)
  );

  // enable crossing and port gate
  fea_sync2 u_enable_sync (
    .clk (lane_clk_root),
    .d   (lane_enable),
    .q   (enable_sync)
  );

  fea_region_gate u_port_gate (
    .clk         (lane_clk_root),
    .rst_n       (lane_rst_n_sync),
    .request     (enable_sync),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // port registers
  always_ff @(posedge port_clk) begin
    raw_q <= lane_raw;
  end

  always_ff @(posedge port_clk) begin
    if (!lane_rst_n_sync) begin
      status_q <= 4'd0;
    end else begin
      status_q <= lane_status;
    end
  end

endmodule
