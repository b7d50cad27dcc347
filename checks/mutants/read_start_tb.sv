// ============================================================================
// read_start_tb.sv : start word right after the 128th word
// ============================================================================

`timescale 1ns/1ps

module read_start_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF_NS = 0.4;
  localparam real LANE_HALF_NS = 0.42315;
  localparam int  HELD_LEAST   = 12;
  localparam int  HELD_MOST    = 114;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         lane_clk = 1'b0;
  logic         core_rst_n;
  logic         lane_rst_n;
  logic         lane_enable;
  logic [191:0] lane_raw;
  logic [3:0]   lane_status;
  logic [169:0] truth_data;
  logic [16:0]  truth_mask;
  logic         truth_valid;
  logic         truth_start;
  logic         reg_req_valid;
  logic         reg_req_write;
  logic [7:0]   reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic         entry_ready;

  logic         gold_reg_rsp_valid;
  logic [31:0]  gold_reg_rsp_rdata;
  logic [95:0]  gold_entry_data;
  logic [1:0]   gold_entry_valid;
  logic         gold_lane_active;
  logic [4:0]   gold_scan_out;
  logic         gate_reg_rsp_valid;
  logic [31:0]  gate_reg_rsp_rdata;
  logic [95:0]  gate_entry_data;
  logic [1:0]   gate_entry_valid;
  logic         gate_lane_active;
  logic [4:0]   gate_scan_out;

  fea_lane u_gold (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .lane_enable   (lane_enable),
    .lane_raw      (lane_raw),
    .lane_status   (lane_status),
    .truth_data    (truth_data),
    .truth_mask    (truth_mask),
    .truth_valid   (truth_valid),
    .truth_start   (truth_start),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (gold_reg_rsp_valid),
    .reg_rsp_rdata (gold_reg_rsp_rdata),
    .entry_data    (gold_entry_data),
    .entry_valid   (gold_entry_valid),
    .entry_ready   (entry_ready),
    .lane_active   (gold_lane_active),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'd0),
    .scan_out      (gold_scan_out)
  );

  fea_lane_mutant u_gate (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .lane_enable   (lane_enable),
    .lane_raw      (lane_raw),
    .lane_status   (lane_status),
    .truth_data    (truth_data),
    .truth_mask    (truth_mask),
    .truth_valid   (truth_valid),
    .truth_start   (truth_start),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (gate_reg_rsp_valid),
    .reg_rsp_rdata (gate_reg_rsp_rdata),
    .entry_data    (gate_entry_data),
    .entry_valid   (gate_entry_valid),
    .entry_ready   (entry_ready),
    .lane_active   (gate_lane_active),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'd0),
    .scan_out      (gate_scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #0.37;
    forever #(LANE_HALF_NS) lane_clk = ~lane_clk;
  end

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  longint core_edge = 0;
  always @(posedge core_clk) core_edge <= core_edge + 1;

  // ==========================================================================
  // Start decision in both designs
  // ==========================================================================

  int unlike    = 0;
  int in_window = 0;

  always @(posedge core_clk) begin
    logic [7:0] held;
    held = u_gold.u_crossing.write_pointer - u_gold.u_crossing.start_pointer;
    if (u_gold.u_aligner.read_start !== u_gate.u_aligner.read_start) begin
      unlike++;
      if (held >= HELD_LEAST && held <= HELD_MOST) begin
        in_window++;
      end
      $display("core cycle %0d: read_start %0d and %0d, crossing start valid %b and %b, held %0d",
               core_edge, u_gold.u_aligner.read_start, u_gate.u_aligner.read_start,
               u_gold.u_crossing.start_valid, u_gate.u_crossing.start_valid, held);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // a start word, 128 more words, then at once the next start word
  initial begin
    core_rst_n    = 1'b0;
    lane_rst_n    = 1'b0;
    lane_enable   = 1'b0;
    lane_raw      = '0;
    lane_status   = 4'd0;
    truth_data    = '0;
    truth_mask    = '0;
    truth_valid   = 1'b0;
    truth_start   = 1'b0;
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_addr  = 8'd0;
    reg_req_wdata = 32'd0;
    entry_ready   = 1'b1;

    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    lane_enable = 1'b1;

    repeat (20) @(negedge lane_clk);
    lane_status = 4'd2;
    @(negedge lane_clk);
    lane_status = 4'd1;
    repeat (128) @(negedge lane_clk);
    lane_status = 4'd2;
    @(negedge lane_clk);
    lane_status = 4'd0;
    repeat (30) @(negedge lane_clk);

    $display("read_start unlike in %0d core cycles, %0d of them with the held count in the window of %0d to %0d",
             unlike, in_window, HELD_LEAST, HELD_MOST);
    $finish;
  end

endmodule
