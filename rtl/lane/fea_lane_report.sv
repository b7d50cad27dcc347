// ============================================================================
// fea_lane_report.sv : lane classification, runs, counters and entries
// ============================================================================

module fea_lane_report #(
  parameter int HIST_BINS = 16
) (
  input  logic         core_clk_free,
  input  logic         core_clk_gated,
  input  logic         core_reset,

  // compare register, slot 0 is the older codeword
  input  logic [1:0]   cmp_valid,
  input  logic [1:0]   cmp_first,
  input  logic [127:0] cmp_error0,
  input  logic [127:0] cmp_error1,
  input  logic [1:0]   cmp_outcome0,
  input  logic [1:0]   cmp_outcome1,
  input  logic [3:0]   cmp_flags0,
  input  logic [3:0]   cmp_flags1,
  input  logic [7:0]   cmp_index0,
  input  logic [7:0]   cmp_index1,
  input  logic [7:0]   cmp_superframe0,
  input  logic [7:0]   cmp_superframe1,

  // lane state for STATUS and ALIGN_COUNT
  input  logic         status_aligned,
  input  logic         status_gate_open,
  input  logic         status_lane_running,
  input  logic         align_event,

  // register bus, straight from the partition ports
  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [7:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,

  // entry port, straight to the partition ports
  output logic [95:0]  entry_data,
  output logic [1:0]   entry_valid,
  input  logic         entry_ready,
  output logic [1:0]   entry_next,

  // gate control
  output logic         report_busy,
  output logic         report_gate_request
);

  // ==========================================================================
  // Codeword summaries and head entries
  // ==========================================================================

  logic [1:0]   summary_valid;
  logic [1:0]   summary_errored;
  logic [1:0]   summary_has_entry;
  logic [1:0]   summary_has_extension;
  logic [1:0]   summary_class   [2];
  logic [7:0]   summary_count   [2];
  logic [47:0]  summary_head    [2];
  logic [127:0] summary_error   [2];

  fea_report_entry_builder u_builder0 (
    .clk            (core_clk_gated),
    .reset          (core_reset),
    .cmp_valid      (cmp_valid[0]),
    .cmp_error      (cmp_error0),
    .cmp_outcome    (cmp_outcome0),
    .cmp_flags      (cmp_flags0),
    .cmp_index      (cmp_index0),
    .cmp_superframe (cmp_superframe0),
    .valid          (summary_valid[0]),
    .errored        (summary_errored[0]),
    .has_entry      (summary_has_entry[0]),
    .has_extension  (summary_has_extension[0]),
    .failure_class  (summary_class[0]),
    .error_count    (summary_count[0]),
    .head           (summary_head[0]),
    .error          (summary_error[0])
  );

  fea_report_entry_builder u_builder1 (
    .clk            (core_clk_gated),
    .reset          (core_reset),
    .cmp_valid      (cmp_valid[1]),
    .cmp_error      (cmp_error1),
    .cmp_outcome    (cmp_outcome1),
    .cmp_flags      (cmp_flags1),
    .cmp_index      (cmp_index1),
    .cmp_superframe (cmp_superframe1),
    .valid          (summary_valid[1]),
    .errored        (summary_errored[1]),
    .has_entry      (summary_has_entry[1]),
    .has_extension  (summary_has_extension[1]),
    .failure_class  (summary_class[1]),
    .error_count    (summary_count[1]),
    .head           (summary_head[1]),
    .error          (summary_error[1])
  );

  // ==========================================================================
  // Burst runs
  // ==========================================================================

  logic [HIST_BINS*48-1:0] hist;
  logic                    clear;
  logic                    histogram_busy;

  fea_report_burst_histogram #(
    .HIST_BINS (HIST_BINS)
  ) u_histogram (
    .clk        (core_clk_gated),
    .reset      (core_reset),
    .clear      (clear),
    .cmp_valid  (cmp_valid),
    .cmp_first  (cmp_first),
    .cmp_error0 (cmp_error0),
    .cmp_error1 (cmp_error1),
    .ends_valid (summary_valid[0]),
    .hist       (hist),
    .busy       (histogram_busy)
  );

  // ==========================================================================
  // Entry FIFO and entry port
  // ==========================================================================

  logic [3:0]  dropped_entries;
  logic [1:0]  fifo_valid;
  logic [95:0] fifo_data;
  logic        fifo_ready;
  logic [1:0]  fifo_next_valid;
  logic        fifo_busy;
  logic [1:0]  sent_entries;
  logic        port_busy;

  fea_report_entry_fifo u_fifo (
    .clk             (core_clk_gated),
    .reset           (core_reset),
    .has_entry       (summary_has_entry),
    .has_extension   (summary_has_extension),
    .head0           (summary_head[0]),
    .head1           (summary_head[1]),
    .error0          (summary_error[0]),
    .error1          (summary_error[1]),
    .dropped_entries (dropped_entries),
    .read_valid      (fifo_valid),
    .read_data       (fifo_data),
    .read_ready      (fifo_ready),
    .next_read_valid (fifo_next_valid),
    .busy            (fifo_busy)
  );

  fea_report_entry_port u_port (
    .clk             (core_clk_gated),
    .reset           (core_reset),
    .push_valid      (fifo_valid),
    .push_data       (fifo_data),
    .push_ready      (fifo_ready),
    .push_next_valid (fifo_next_valid),
    .entry_data      (entry_data),
    .entry_valid     (entry_valid),
    .entry_ready     (entry_ready),
    .entry_next      (entry_next),
    .sent_entries    (sent_entries),
    .busy            (port_busy)
  );

  // ==========================================================================
  // Lane counters
  // ==========================================================================

  logic [8*48-1:0] counters;
  logic            clear_request;
  logic            clear_taken;

  fea_report_counters u_counters (
    .clk              (core_clk_gated),
    .reset            (core_reset),
    .clear_request    (clear_request),
    .clear_taken      (clear_taken),
    .clear            (clear),
    .codeword_valid   (summary_valid),
    .codeword_errored (summary_errored),
    .failure_class0   (summary_class[0]),
    .failure_class1   (summary_class[1]),
    .error_count0     (summary_count[0]),
    .error_count1     (summary_count[1]),
    .dropped_entries  (dropped_entries),
    .sent_entries     (sent_entries),
    .counters         (counters)
  );

  // ==========================================================================
  // Register target
  // ==========================================================================

  fea_report_register_target #(
    .HIST_BINS (HIST_BINS)
  ) u_target (
    .clk                 (core_clk_free),
    .reset               (core_reset),
    .reg_req_valid       (reg_req_valid),
    .reg_req_write       (reg_req_write),
    .reg_req_addr        (reg_req_addr),
    .reg_req_wdata       (reg_req_wdata),
    .reg_rsp_valid       (reg_rsp_valid),
    .reg_rsp_rdata       (reg_rsp_rdata),
    .counters            (counters),
    .hist                (hist),
    .status_aligned      (status_aligned),
    .status_gate_open    (status_gate_open),
    .status_lane_running (status_lane_running),
    .align_event         (align_event),
    .clear_request       (clear_request),
    .clear_taken         (clear_taken),
    .gate_request        (report_gate_request)
  );

  // ==========================================================================
  // Gate hold
  // ==========================================================================

  assign report_busy = cmp_valid[0] | summary_valid[0] | histogram_busy | fifo_busy | port_busy;

endmodule
