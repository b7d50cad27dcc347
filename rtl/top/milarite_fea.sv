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

endmodule
