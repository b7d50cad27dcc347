// ============================================================================
// differ_tb.sv : original and mutated lane partition on random traffic
// ============================================================================

`timescale 1ns/1ps

module differ_tb;

  import fea_model_pkg::fea_random;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF_NS = 0.4;
  localparam real LANE_HALF_NS = 0.42315;

  int unsigned seed;
  longint      cycles;
  int          spacing_ppm;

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

  fea_random draw;

  function automatic bit chance(int parts_per_million);
    return draw.chance(parts_per_million);
  endfunction

  function automatic logic [31:0] word32();
    logic [63:0] value;
    value = draw.next();
    return value[31:0];
  endfunction

  function automatic int range(int high, int low);
    return low + draw.below(high - low + 1);
  endfunction

  // ==========================================================================
  // Core side
  // ==========================================================================

  int core_reset_left = 12;
  int disable_left    = 0;
  int truth_words     = 0;
  int gap_left        = 0;
  int request_wait    = 0;

  always @(negedge core_clk) begin
    core_rst_n = core_reset_left == 0;
    if (core_reset_left > 0) begin
      core_reset_left--;
    end else if (chance(5)) begin
      core_reset_left = range(20, 5);
    end

    if (disable_left > 0) begin
      disable_left--;
      lane_enable = 1'b0;
    end else begin
      lane_enable = 1'b1;
      if (chance(40)) begin
        disable_left = chance(300000) ? 1 : range(400, 2);
      end
    end

    if (gap_left > 0) begin
      gap_left--;
      truth_valid = 1'b0;
      truth_start = 1'b0;
    end else begin
      truth_valid = 1'b1;
      truth_start = truth_words % 144 == 0 && !chance(20000);
      truth_words++;
      if (chance(2000)) begin
        gap_left = range(chance(100000) ? 300 : 12, 1);
      end
    end
    for (int part = 0; part < 6; part++) begin
      truth_data[32 * part +: 32] = word32();
    end
    truth_mask = word32();

    reg_req_valid = 1'b0;
    if (request_wait > 0) begin
      request_wait--;
    end else if (core_rst_n && chance(30000)) begin
      reg_req_valid = 1'b1;
      reg_req_write = chance(100000);
      reg_req_addr  = reg_req_write ? 8'h01 : 8'(range(8'h2F, 0));
      reg_req_wdata = word32();
      request_wait  = 40;
    end
    entry_ready = chance(700000);
  end

  // ==========================================================================
  // Lane side
  // ==========================================================================

  int lane_reset_left = 8;
  int word_index      = 0;
  int frame_words     = 136;

  always @(negedge lane_clk) begin
    lane_rst_n = lane_reset_left == 0;
    if (lane_reset_left > 0) begin
      lane_reset_left--;
    end else if (chance(20)) begin
      lane_reset_left = range(30, 5);
    end

    for (int part = 0; part < 6; part++) begin
      lane_raw[32 * part +: 32] = word32();
    end
    if (chance(30000)) begin
      lane_status = 4'd0;
    end else begin
      if (word_index % 2 == 0) begin
        lane_status = 4'(1 + 2 * range(2, 0) + (word_index == 0 ? 1 : 0));
      end else begin
        lane_status = 4'(7 + 3 * range(2, 0) + range(2, 0));
      end
      word_index++;
      if (word_index == frame_words) begin
        word_index  = 0;
        frame_words = chance(spacing_ppm) ? 2 * range(200, 50) : 136;
      end
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint compared   = 0;
  longint aligned    = 0;
  longint overflows  = 0;
  longint starts_off = 0;
  longint data_off   = 0;

  always @(posedge core_clk) begin
    if (core_edge > 20) begin
      compared++;
      aligned   += u_gold.u_aligner.aligned === 1'b1;
      overflows += u_gold.u_unpacker.overflow === 1'b1;
      starts_off += u_gold.u_crossing.start_valid !== u_gate.u_crossing.start_valid;
      data_off  += u_gold.read_data !== u_gate.read_data;
      if (gold_entry_data !== gate_entry_data || gold_entry_valid !== gate_entry_valid
          || gold_lane_active !== gate_lane_active || gold_reg_rsp_valid !== gate_reg_rsp_valid
          || gold_reg_rsp_rdata !== gate_reg_rsp_rdata || gold_scan_out !== gate_scan_out) begin
        $display("FAIL differ: outputs differ at core cycle %0d (seed %0d)", core_edge, seed);
        $display("  entry_valid %b %b, lane_active %b %b, reg_rsp %b %h %b %h", gold_entry_valid,
                 gate_entry_valid, gold_lane_active, gate_lane_active, gold_reg_rsp_valid,
                 gold_reg_rsp_rdata, gate_reg_rsp_valid, gate_reg_rsp_rdata);
        $error("outputs differ");
        $finish;
      end
    end
    if (core_edge == cycles) begin
      $display("PASS differ: %0d core cycles equal (seed %0d); aligned in %0d, overflow in %0d,", compared, seed,
               aligned, overflows);
      $display("  core start valid unlike in %0d, delay line read data unlike in %0d", starts_off, data_off);
      $finish;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    if (!$value$plusargs("spacing_ppm=%d", spacing_ppm)) begin
      spacing_ppm = 0;
    end
    draw = new(seed);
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
    lane_enable   = 1'b0;
    core_rst_n    = 1'b0;
    lane_rst_n    = 1'b0;
  end

endmodule
