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

  // gate control
  output logic         report_busy,
  output logic         report_gate_request
);

endmodule
