// ============================================================================
// reset_tb.sv : four-state reset of milarite_fea with idle inputs
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF_NS   = 0.4;
  localparam real LANE_HALF_NS   = 0.42315;
  localparam int  RESET_CYCLES   = 12;
  localparam int  LANE_RELEASE   = 4;
  localparam int  RUN_CYCLES     = 200;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic           core_clk = 1'b0;
  logic           core_rst_n;
  logic [7:0]     lane_clk = '0;
  logic [7:0]     lane_rst_n;
  logic [1359:0]  truth_data;
  logic [135:0]   truth_mask;
  logic           truth_valid;
  logic           truth_start;
  logic [255:0]   rec_data;
  logic           rec_valid;
  logic           rec_ready;
  logic [63:0]    cmd_data;
  logic           cmd_valid;
  logic           cmd_ready;
  logic           scan_clk;
  logic           scan_en;
  logic           test_mode;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  milarite_fea dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_clk4    (lane_clk[4]),
    .lane_clk5    (lane_clk[5]),
    .lane_clk6    (lane_clk[6]),
    .lane_clk7    (lane_clk[7]),
    .lane_rst_n0  (lane_rst_n[0]),
    .lane_rst_n1  (lane_rst_n[1]),
    .lane_rst_n2  (lane_rst_n[2]),
    .lane_rst_n3  (lane_rst_n[3]),
    .lane_rst_n4  (lane_rst_n[4]),
    .lane_rst_n5  (lane_rst_n[5]),
    .lane_rst_n6  (lane_rst_n[6]),
    .lane_rst_n7  (lane_rst_n[7]),
    .lane_raw0    ('0),
    .lane_raw1    ('0),
    .lane_raw2    ('0),
    .lane_raw3    ('0),
    .lane_raw4    ('0),
    .lane_raw5    ('0),
    .lane_raw6    ('0),
    .lane_raw7    ('0),
    .lane_status0 (4'd0),
    .lane_status1 (4'd0),
    .lane_status2 (4'd0),
    .lane_status3 (4'd0),
    .lane_status4 (4'd0),
    .lane_status5 (4'd0),
    .lane_status6 (4'd0),
    .lane_status7 (4'd0),
    .truth_data   (truth_data),
    .truth_mask   (truth_mask),
    .truth_valid  (truth_valid),
    .truth_start  (truth_start),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .cmd_data     (cmd_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .scan_clk     (scan_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      #(0.103 * lane);
      forever #(LANE_HALF_NS) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // The top's valid and ready outputs, and each partition's control and
  // status outputs at its boundary. Data buses and scan_out are left out.
  localparam int CONTROLS = 2 + 8 * 4;

  logic [CONTROLS-1:0] controls;
  string               control_name [CONTROLS];

  assign controls[0] = rec_valid;
  assign controls[1] = cmd_ready;

  assign controls[ 2 +: 4] = {dut.u_lane0.lane_active, dut.u_lane0.reg_rsp_valid, dut.u_lane0.entry_valid};
  assign controls[ 6 +: 4] = {dut.u_lane1.lane_active, dut.u_lane1.reg_rsp_valid, dut.u_lane1.entry_valid};
  assign controls[10 +: 4] = {dut.u_lane2.lane_active, dut.u_lane2.reg_rsp_valid, dut.u_lane2.entry_valid};
  assign controls[14 +: 4] = {dut.u_lane3.lane_active, dut.u_lane3.reg_rsp_valid, dut.u_lane3.entry_valid};
  assign controls[18 +: 4] = {dut.u_lane4.lane_active, dut.u_lane4.reg_rsp_valid, dut.u_lane4.entry_valid};
  assign controls[22 +: 4] = {dut.u_lane5.lane_active, dut.u_lane5.reg_rsp_valid, dut.u_lane5.entry_valid};
  assign controls[26 +: 4] = {dut.u_lane6.lane_active, dut.u_lane6.reg_rsp_valid, dut.u_lane6.entry_valid};
  assign controls[30 +: 4] = {dut.u_lane7.lane_active, dut.u_lane7.reg_rsp_valid, dut.u_lane7.entry_valid};

  initial begin
    control_name[0] = "rec_valid";
    control_name[1] = "cmd_ready";
    for (int lane = 0; lane < 8; lane++) begin
      control_name[2 + 4*lane]     = $sformatf("u_lane%0d.entry_valid[0]", lane);
      control_name[2 + 4*lane + 1] = $sformatf("u_lane%0d.entry_valid[1]", lane);
      control_name[2 + 4*lane + 2] = $sformatf("u_lane%0d.reg_rsp_valid", lane);
      control_name[2 + 4*lane + 3] = $sformatf("u_lane%0d.lane_active", lane);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int    unknown_samples = 0;
  int    reset_faults    = 0;
  string view            = "rtl";

  function automatic string unknown_names(logic [CONTROLS-1:0] value);
    string text;
    text = "";
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(value[index])) begin
        text = {text, text == "" ? "" : ", ", control_name[index], "=", $sformatf("%b", value[index])};
      end
    end
    return text;
  endfunction

  initial begin
    core_rst_n  = 1'b0;
    lane_rst_n  = '0;
    truth_data  = '0;
    truth_mask  = '0;
    truth_valid = 1'b0;
    truth_start = 1'b0;
    rec_ready   = 1'b0;
    cmd_data    = '0;
    cmd_valid   = 1'b0;
    scan_clk    = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    void'($value$plusargs("view=%s", view));

    // every reset asserted from time 0
    repeat (RESET_CYCLES) @(negedge core_clk);
    if (rec_valid !== 1'b0 || cmd_ready !== 1'b0) begin
      $display("rec_valid %b, cmd_ready %b during core reset, expected 0", rec_valid, cmd_ready);
      reset_faults++;
    end

    // release, lanes a little later than the core
    core_rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      if (cycle == LANE_RELEASE) begin
        lane_rst_n = '1;
      end
      @(negedge core_clk);
      if ($isunknown(controls)) begin
        if (unknown_samples == 0) begin
          $display("unknown at cycle %0d after release: %s", cycle, unknown_names(controls));
        end
        unknown_samples++;
      end
    end

    if (unknown_samples > 0 || reset_faults > 0) begin
      $display("FAIL four-state-reset %s: %0d of %0d cycles after release with X or Z on the %0d control outputs, %0d faults in reset, limit 0",
               view, unknown_samples, RUN_CYCLES, CONTROLS, reset_faults);
      $error("four-state reset check failed");
    end else begin
      $display("PASS four-state-reset %s: 0 of %0d cycles after release with X or Z on the %0d control outputs, limit 0",
               view, RUN_CYCLES, CONTROLS);
    end
    $finish;
  end

endmodule
