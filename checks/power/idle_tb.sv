// ============================================================================
// idle_tb.sv : every lane disabled with lane and truth inputs toggling
// ============================================================================

`timescale 1ns/1ps

module idle_tb;

  import fea_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF_NS = 0.4;
  localparam real LANE_HALF_NS = 0.42315;
  localparam real START_NS     = 200.0;
  localparam real LENGTH_NS    = 300.0;
  localparam int  VALID_PPM    = 900000;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic              core_clk = 1'b0;
  logic              core_rst_n;
  logic [7:0]        lane_clk = '0;
  logic [7:0]        lane_rst_n;
  lane_word_t        lane_raw    [LANES];
  logic [3:0]        lane_status [LANES];
  truth_data_t       truth_data;
  truth_mask_t       truth_mask;
  logic              truth_valid;
  logic              truth_start;
  record_t           rec_data;
  logic              rec_valid;
  logic              rec_ready;
  packet_t           cmd_data;
  logic              cmd_valid;
  logic              cmd_ready;
  logic [15:0]       scan_out;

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
    .lane_raw0    (lane_raw[0]),
    .lane_raw1    (lane_raw[1]),
    .lane_raw2    (lane_raw[2]),
    .lane_raw3    (lane_raw[3]),
    .lane_raw4    (lane_raw[4]),
    .lane_raw5    (lane_raw[5]),
    .lane_raw6    (lane_raw[6]),
    .lane_raw7    (lane_raw[7]),
    .lane_status0 (lane_status[0]),
    .lane_status1 (lane_status[1]),
    .lane_status2 (lane_status[2]),
    .lane_status3 (lane_status[3]),
    .lane_status4 (lane_status[4]),
    .lane_status5 (lane_status[5]),
    .lane_status6 (lane_status[6]),
    .lane_status7 (lane_status[7]),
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
    .scan_clk     (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      #(0.103 * lane);
      forever #(LANE_HALF_NS) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // ==========================================================================
  // Toggling inputs
  // ==========================================================================

  fea_random draw = new(11);
  bit        driving = 1'b0;
  int        valid_words = 0;

  function automatic lane_word_t random_word();
    lane_word_t  word;
    logic [63:0] value;
    for (int part = 0; part < 3; part++) begin
      value = draw.next();
      word[64 * part +: 64] = value;
    end
    return word;
  endfunction

  always @(negedge core_clk) begin
    if (driving) begin
      truth_valid = draw.chance(VALID_PPM);
      truth_start = truth_valid && (valid_words % SF_TRUTH_WORDS) == 0;
      valid_words = valid_words + int'(truth_valid);
      for (int part = 0; part < 43; part++) begin
        truth_data[32 * part +: 32] = 32'(draw.next());
      end
      for (int part = 0; part < 3; part++) begin
        truth_mask[48 * part +: 48] = 48'(draw.next());
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_input
    always @(negedge lane_clk[lane]) begin
      if (driving) begin
        lane_raw[lane]    = random_word();
        lane_status[lane] = 4'(draw.below(16));
      end
    end
  end

  // ==========================================================================
  // Lanes at rest
  // ==========================================================================

  logic [7:0] lane_active;

  assign lane_active = {dut.u_lane7.lane_active, dut.u_lane6.lane_active, dut.u_lane5.lane_active,
                        dut.u_lane4.lane_active, dut.u_lane3.lane_active, dut.u_lane2.lane_active,
                        dut.u_lane1.lane_active, dut.u_lane0.lane_active};

  int busy_samples = 0;

  always @(negedge core_clk) begin
    if (driving && $realtime >= START_NS && lane_active !== 8'h00) begin
      busy_samples++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string vcd;

  initial begin
    core_rst_n  = 1'b0;
    lane_rst_n  = '0;
    truth_data  = '0;
    truth_mask  = '0;
    truth_valid = 1'b0;
    truth_start = 1'b0;
    rec_ready   = 1'b1;
    cmd_data    = '0;
    cmd_valid   = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_raw[lane]    = '0;
      lane_status[lane] = 4'd0;
    end

    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    driving    = 1'b1;

    #(START_NS - $realtime);
    $display("FIGURE idle_start_ns %0.1f", START_NS);
    $display("FIGURE idle_end_ns %0.1f", START_NS + LENGTH_NS);
    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(1, dut);
      $dumpvars(1, dut.u_lane0);
      $dumpvars(1, dut.u_lane1);
      $dumpvars(1, dut.u_lane2);
      $dumpvars(1, dut.u_lane3);
      $dumpvars(1, dut.u_lane4);
      $dumpvars(1, dut.u_lane5);
      $dumpvars(1, dut.u_lane6);
      $dumpvars(1, dut.u_lane7);
    end
    #(LENGTH_NS);
    $dumpflush;

    if (busy_samples > 0) begin
      $display("FAIL idle bench: a lane was active in %0d cycles of the window", busy_samples);
      $error("lanes not idle");
    end else begin
      $display("IDLE WINDOW DONE: %0d valid truth words, every lane disabled", valid_words);
    end
    $finish;
  end

endmodule
