// ============================================================================
// fea_lane.sv : lane partition of the error-position analyzer
// ============================================================================

module fea_lane #(
  parameter int HIST_BINS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic         lane_enable,

  input  logic [191:0] lane_raw,
  input  logic [3:0]   lane_status,

  input  logic [169:0] truth_data,
  input  logic [16:0]  truth_mask,
  input  logic         truth_valid,
  input  logic         truth_start,

  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [7:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,

  output logic [95:0]  entry_data,
  output logic [1:0]   entry_valid,
  input  logic         entry_ready,
  output logic         lane_active,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

endmodule
