// ============================================================================
// milarite_fea.sv : re-encode error-position analyzer, top level
// ============================================================================

module milarite_fea (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          lane_clk0,
  input  logic          lane_clk1,
  input  logic          lane_clk2,
  input  logic          lane_clk3,
  input  logic          lane_clk4,
  input  logic          lane_clk5,
  input  logic          lane_clk6,
  input  logic          lane_clk7,
  input  logic          lane_rst_n0,
  input  logic          lane_rst_n1,
  input  logic          lane_rst_n2,
  input  logic          lane_rst_n3,
  input  logic          lane_rst_n4,
  input  logic          lane_rst_n5,
  input  logic          lane_rst_n6,
  input  logic          lane_rst_n7,
  input  logic [191:0]  lane_raw0,
  input  logic [191:0]  lane_raw1,
  input  logic [191:0]  lane_raw2,
  input  logic [191:0]  lane_raw3,
  input  logic [191:0]  lane_raw4,
  input  logic [191:0]  lane_raw5,
  input  logic [191:0]  lane_raw6,
  input  logic [191:0]  lane_raw7,
  input  logic [3:0]    lane_status0,
  input  logic [3:0]    lane_status1,
  input  logic [3:0]    lane_status2,
  input  logic [3:0]    lane_status3,
  input  logic [3:0]    lane_status4,
  input  logic [3:0]    lane_status5,
  input  logic [3:0]    lane_status6,
  input  logic [3:0]    lane_status7,

  input  logic [1359:0] truth_data,
  input  logic [135:0]  truth_mask,
  input  logic          truth_valid,
  input  logic          truth_start,

  output logic [255:0]  rec_data,
  output logic          rec_valid,
  input  logic          rec_ready,

  input  logic [63:0]   cmd_data,
  input  logic          cmd_valid,
  output logic          cmd_ready,

  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic              core_clk_root;
  logic              core_rst_n_sync;
  logic              truth_clk;
  logic              merge_clk;

  logic [7:0]        lane_clk_pin;
  logic [7:0]        lane_rst_n_pin;
  logic [7:0][191:0] lane_raw_pin;
  logic [7:0][3:0]   lane_status_pin;
  logic [7:0]        lane_clk_root;
  logic [7:0][191:0] raw_q;
  logic [7:0][3:0]   status_q;

  logic [7:0][169:0] share_data;
  logic [7:0][16:0]  share_mask;
  logic              share_valid;
  logic              share_start;

  logic [7:0]        enable_mask;
  logic [7:0]        lane_enable;
  logic [7:0]        lane_active;
  logic [7:0]        reg_req_valid;
  logic              reg_req_write;
  logic [7:0]        reg_req_addr;
  logic [31:0]       reg_req_wdata;
  logic [7:0]        reg_rsp_valid;
  logic [7:0][31:0]  reg_rsp_rdata;

  logic [7:0][95:0]  entry_data;
  logic [7:0][1:0]   entry_valid;
  logic [7:0]        entry_ready;
  logic [7:0][1:0]   entry_next;
  logic [255:0]      record_data;
  logic              record_valid;
  logic              room;
  logic              tree_busy;
  logic [255:0]      read_data;
  logic              read_issued;
  logic              read_ready;
  logic              banks_busy;
  logic              entries_held;
  logic              truth_request;
  logic              merge_request;

  logic              accept_next;
  logic              packet_valid;
  logic [63:0]       packet_data;

  logic              response_pending;
  logic [63:0]       response_packet;
  logic [1:0]        response_status;
  logic [31:0]       response_rdata;
  logic              response_taken;
  logic              record_sent;
  logic              records_held;

  logic [7:0][4:0]   lane_scan_in;
  logic [7:0][4:0]   lane_scan_out;

  // ==========================================================================
  // Core clock root and reset
  // ==========================================================================

  fea_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk_root)
  );

  fea_reset_sync u_core_reset_sync (
    .clk         (core_clk_root),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  // ==========================================================================
  // Lane clock roots, resets and raw port registers
  // ==========================================================================

  assign lane_clk_pin    = {lane_clk7, lane_clk6, lane_clk5, lane_clk4, lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n_pin  = {lane_rst_n7, lane_rst_n6, lane_rst_n5, lane_rst_n4, lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_raw_pin    = {lane_raw7, lane_raw6, lane_raw5, lane_raw4, lane_raw3, lane_raw2, lane_raw1, lane_raw0};
  assign lane_status_pin = {lane_status7, lane_status6, lane_status5, lane_status4, lane_status3, lane_status2, lane_status1, lane_status0};

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    fea_lane_port u_port (
      .lane_clk      (lane_clk_pin[lane]),
      .lane_rst_n    (lane_rst_n_pin[lane]),
      .scan_clk      (scan_clk),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .lane_enable   (lane_enable[lane]),
      .lane_raw      (lane_raw_pin[lane]),
      .lane_status   (lane_status_pin[lane]),
      .lane_clk_root (lane_clk_root[lane]),
      .raw_q         (raw_q[lane]),
      .status_q      (status_q[lane])
    );
  end

  // ==========================================================================
  // Truth registers and distribution
  // ==========================================================================

  assign truth_request = (enable_mask != 8'd0);

  fea_region_gate u_truth_gate (
    .clk         (core_clk_root),
    .rst_n       (core_rst_n_sync),
    .request     (truth_request),
    .test_enable (scan_en),
    .gated_clk   (truth_clk)
  );

  fea_truth_dist u_truth_dist (
    .clk         (truth_clk),
    .rst_n       (core_rst_n_sync),
    .truth_data  (truth_data),
    .truth_mask  (truth_mask),
    .truth_valid (truth_valid),
    .truth_start (truth_start),
    .share_data  (share_data),
    .share_mask  (share_mask),
    .share_valid (share_valid),
    .share_start (share_start)
  );

  // ==========================================================================
  // Merge tree and log banks
  // ==========================================================================

  assign entries_held  = tree_busy || banks_busy || records_held;
  assign merge_request = (enable_mask != 8'd0) || entries_held || (lane_active != 8'd0);

  fea_region_gate u_merge_gate (
    .clk         (core_clk_root),
    .rst_n       (core_rst_n_sync),
    .request     (merge_request),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  fea_merge_tree u_merge_tree (
    .clk          (merge_clk),
    .rst_n        (core_rst_n_sync),
    .entry_data   (entry_data),
    .entry_valid  (entry_valid),
    .entry_ready  (entry_ready),
    .entry_next   (entry_next),
    .room         (room),
    .record_data  (record_data),
    .record_valid (record_valid),
    .tree_busy    (tree_busy)
  );

  fea_log_banks u_log_banks (
    .clk          (merge_clk),
    .rst_n        (core_rst_n_sync),
    .record_data  (record_data),
    .record_valid (record_valid),
    .room         (room),
    .read_ready   (read_ready),
    .read_data    (read_data),
    .read_issued  (read_issued),
    .banks_busy   (banks_busy)
  );

  // ==========================================================================
  // Output stage and configuration engine
  // ==========================================================================

  fea_output_stage u_output_stage (
    .clk              (core_clk_root),
    .rst_n            (core_rst_n_sync),
    .rec_data         (rec_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .read_data        (read_data),
    .read_issued      (read_issued),
    .read_ready       (read_ready),
    .response_pending (response_pending),
    .response_packet  (response_packet),
    .response_status  (response_status),
    .response_rdata   (response_rdata),
    .response_taken   (response_taken),
    .record_sent      (record_sent),
    .records_held     (records_held)
  );

  fea_command_slice u_command_slice (
    .clk              (core_clk_root),
    .rst_n            (core_rst_n_sync),
    .cmd_data         (cmd_data),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .accept_next      (accept_next),
    .packet_valid     (packet_valid),
    .packet_data      (packet_data)
  );

  fea_config_engine u_config_engine (
    .clk              (core_clk_root),
    .rst_n            (core_rst_n_sync),
    .packet_valid     (packet_valid),
    .packet_data      (packet_data),
    .accept_next      (accept_next),
    .enable_mask      (enable_mask),
    .lane_enable      (lane_enable),
    .reg_req_valid    (reg_req_valid),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .lane_active      (lane_active),
    .entries_held     (entries_held),
    .record_sent      (record_sent),
    .response_pending (response_pending),
    .response_packet  (response_packet),
    .response_status  (response_status),
    .response_rdata   (response_rdata),
    .response_taken   (response_taken)
  );

  // ==========================================================================
  // Lane partitions
  // ==========================================================================

  // scan chains, lane chain 4 and core chains 0 to 3 in series
  for (genvar lane = 0; lane < 8; lane++) begin : g_scan
    assign lane_scan_in[lane]  = {scan_in[lane], lane_scan_out[lane][2:0], scan_in[8 + lane]};
    assign scan_out[lane]      = lane_scan_out[lane][4];
    assign scan_out[8 + lane]  = lane_scan_out[lane][3];
  end

  fea_lane u_lane0 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk_root[0]),
    .lane_rst_n    (lane_rst_n0),
    .lane_enable   (lane_enable[0]),
    .lane_raw      (raw_q[0]),
    .lane_status   (status_q[0]),
    .truth_data    (share_data[0]),
    .truth_mask    (share_mask[0]),
    .truth_valid   (share_valid),
    .truth_start   (share_start),
    .reg_req_valid (reg_req_valid[0]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[0]),
    .reg_rsp_rdata (reg_rsp_rdata[0]),
    .entry_data    (entry_data[0]),
    .entry_valid   (entry_valid[0]),
    .entry_ready   (entry_ready[0]),
    .entry_next    (entry_next[0]),
    .lane_active   (lane_active[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[0]),
    .scan_out      (lane_scan_out[0])
  );

  fea_lane u_lane1 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk_root[1]),
    .lane_rst_n    (lane_rst_n1),
    .lane_enable   (lane_enable[1]),
    .lane_raw      (raw_q[1]),
    .lane_status   (status_q[1]),
    .truth_data    (share_data[1]),
    .truth_mask    (share_mask[1]),
    .truth_valid   (share_valid),
    .truth_start   (share_start),
    .reg_req_valid (reg_req_valid[1]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[1]),
    .reg_rsp_rdata (reg_rsp_rdata[1]),
    .entry_data    (entry_data[1]),
    .entry_valid   (entry_valid[1]),
    .entry_ready   (entry_ready[1]),
    .entry_next    (entry_next[1]),
    .lane_active   (lane_active[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[1]),
    .scan_out      (lane_scan_out[1])
  );

  fea_lane u_lane2 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk_root[2]),
    .lane_rst_n    (lane_rst_n2),
    .lane_enable   (lane_enable[2]),
    .lane_raw      (raw_q[2]),
    .lane_status   (status_q[2]),
    .truth_data    (share_data[2]),
    .truth_mask    (share_mask[2]),
    .truth_valid   (share_valid),
    .truth_start   (share_start),
    .reg_req_valid (reg_req_valid[2]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[2]),
    .reg_rsp_rdata (reg_rsp_rdata[2]),
    .entry_data    (entry_data[2]),
    .entry_valid   (entry_valid[2]),
    .entry_ready   (entry_ready[2]),
    .entry_next    (entry_next[2]),
    .lane_active   (lane_active[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[2]),
    .scan_out      (lane_scan_out[2])
  );

  fea_lane u_lane3 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk_root[3]),
    .lane_rst_n    (lane_rst_n3),
    .lane_enable   (lane_enable[3]),
    .lane_raw      (raw_q[3]),
    .lane_status   (status_q[3]),
    .truth_data    (share_data[3]),
    .truth_mask    (share_mask[3]),
    .truth_valid   (share_valid),
    .truth_start   (share_start),
    .reg_req_valid (reg_req_valid[3]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[3]),
    .reg_rsp_rdata (reg_rsp_rdata[3]),
    .entry_data    (entry_data[3]),
    .entry_valid   (entry_valid[3]),
    .entry_ready   (entry_ready[3]),
    .entry_next    (entry_next[3]),
    .lane_active   (lane_active[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[3]),
    .scan_out      (lane_scan_out[3])
  );

  fea_lane u_lane4 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk_root[4]),
    .lane_rst_n    (lane_rst_n4),
    .lane_enable   (lane_enable[4]),
    .lane_raw      (raw_q[4]),
    .lane_status   (status_q[4]),
    .truth_data    (share_data[4]),
    .truth_mask    (share_mask[4]),
    .truth_valid   (share_valid),
    .truth_start   (share_start),
    .reg_req_valid (reg_req_valid[4]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[4]),
    .reg_rsp_rdata (reg_rsp_rdata[4]),
    .entry_data    (entry_data[4]),
    .entry_valid   (entry_valid[4]),
    .entry_ready   (entry_ready[4]),
    .entry_next    (entry_next[4]),
    .lane_active   (lane_active[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[4]),
    .scan_out      (lane_scan_out[4])
  );

  fea_lane u_lane5 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk_root[5]),
    .lane_rst_n    (lane_rst_n5),
    .lane_enable   (lane_enable[5]),
    .lane_raw      (raw_q[5]),
    .lane_status   (status_q[5]),
    .truth_data    (share_data[5]),
    .truth_mask    (share_mask[5]),
    .truth_valid   (share_valid),
    .truth_start   (share_start),
    .reg_req_valid (reg_req_valid[5]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[5]),
    .reg_rsp_rdata (reg_rsp_rdata[5]),
    .entry_data    (entry_data[5]),
    .entry_valid   (entry_valid[5]),
    .entry_ready   (entry_ready[5]),
    .entry_next    (entry_next[5]),
    .lane_active   (lane_active[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[5]),
    .scan_out      (lane_scan_out[5])
  );

  fea_lane u_lane6 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk_root[6]),
    .lane_rst_n    (lane_rst_n6),
    .lane_enable   (lane_enable[6]),
    .lane_raw      (raw_q[6]),
    .lane_status   (status_q[6]),
    .truth_data    (share_data[6]),
    .truth_mask    (share_mask[6]),
    .truth_valid   (share_valid),
    .truth_start   (share_start),
    .reg_req_valid (reg_req_valid[6]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[6]),
    .reg_rsp_rdata (reg_rsp_rdata[6]),
    .entry_data    (entry_data[6]),
    .entry_valid   (entry_valid[6]),
    .entry_ready   (entry_ready[6]),
    .entry_next    (entry_next[6]),
    .lane_active   (lane_active[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[6]),
    .scan_out      (lane_scan_out[6])
  );

  fea_lane u_lane7 (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_rst_n),
    .lane_clk      (lane_clk_root[7]),
    .lane_rst_n    (lane_rst_n7),
    .lane_enable   (lane_enable[7]),
    .lane_raw      (raw_q[7]),
    .lane_status   (status_q[7]),
    .truth_data    (share_data[7]),
    .truth_mask    (share_mask[7]),
    .truth_valid   (share_valid),
    .truth_start   (share_start),
    .reg_req_valid (reg_req_valid[7]),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid[7]),
    .reg_rsp_rdata (reg_rsp_rdata[7]),
    .entry_data    (entry_data[7]),
    .entry_valid   (entry_valid[7]),
    .entry_ready   (entry_ready[7]),
    .entry_next    (entry_next[7]),
    .lane_active   (lane_active[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (lane_scan_in[7]),
    .scan_out      (lane_scan_out[7])
  );

endmodule
