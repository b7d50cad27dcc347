// ============================================================================
// s3_carry_tb.sv : counter snapshot reads across a 2^32 carry
// ============================================================================

`timescale 1ns/1fs

module s3_carry_tb;

  import fea_model_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic          core_clk;
  logic          core_rst_n;
  logic          lane_clk    [LANES];
  logic          lane_rst_n  [LANES];
  lane_word_t    lane_raw    [LANES];
  logic [3:0]    lane_status [LANES];
  truth_data_t   truth_data;
  truth_mask_t   truth_mask;
  logic          truth_valid;
  logic          truth_start;
  record_t       rec_data;
  logic          rec_valid;
  logic          rec_ready;
  packet_t       cmd_data;
  logic          cmd_valid;
  logic          cmd_ready;
  logic          scan_clk;
  logic [15:0]   scan_out;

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
    .scan_clk     (scan_clk),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam longint LANE_PERIOD_FS = 846300;
  localparam longint CORE_FIRST_FS  = 2000000;
  localparam real    SAMPLE_NS      = 0.1;
  localparam int     NUM_SF         = 16;
  localparam int     FIRST_PIN      = 200;
  localparam int     LEAD           = 40;
  localparam int     SWEEP          = 16;
  localparam real    WATCHDOG_NS    = 20000.0;
  localparam longint CARRY          = 64'h1_0000_0000;

  // Registers that take the deposits. The bench reaches into the partition
  // on purpose: no run can count up to 2^32.
  `define S3_COUNTER dut.u_lane0.u_report.u_counters.u_compared.value
  `define S3_BIN     dut.u_lane0.u_report.u_histogram.g_bin[0].u_bin.value

  real     core_period_ns;
  longint  core_period_fs;
  longint  lane_first_fs [LANES];
  bit      clocks_ready = 1'b0;
  bit      running      = 1'b0;
  int      checks;
  int      failures;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint core_edge;

  function automatic void check(bit good, string text);
    checks++;
    if (!good) begin
      failures++;
      $display("FAIL s3-carry: %s (core cycle %0d)", text, core_edge);
    end
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("PASS s3-carry: %0d checks", checks);
    end else begin
      $display("FAIL s3-carry: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  initial begin : watchdog
    wait (clocks_ready);
    #(WATCHDOG_NS);
    check(1'b0, "watchdog: run still going");
    finish_run();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    core_clk  = 1'b0;
    core_edge = -1;
    wait (clocks_ready);
    #(real'(CORE_FIRST_FS) * 1.0e-6);
    forever begin
      core_clk  = 1'b1;
      core_edge = core_edge + 1;
      #(real'(core_period_fs / 2) * 1.0e-6);
      core_clk  = 1'b0;
      #(real'(core_period_fs - core_period_fs / 2) * 1.0e-6);
    end
  end

  initial begin : scan_clock
    scan_clk = 1'b0;
  end

  for (genvar k = 0; k < LANES; k++) begin : lane_side
    longint lane_edge;

    initial begin : lane_clock
      lane_clk[k] = 1'b0;
      lane_edge   = -1;
      wait (clocks_ready);
      #(real'(lane_first_fs[k]) * 1.0e-6);
      forever begin
        lane_clk[k] = 1'b1;
        lane_edge   = lane_edge + 1;
        #(real'(LANE_PERIOD_FS / 2) * 1.0e-6);
        lane_clk[k] = 1'b0;
        #(real'(LANE_PERIOD_FS - LANE_PERIOD_FS / 2) * 1.0e-6);
      end
    end

    always @(negedge lane_clk[k]) begin
      if (running) begin
        if (lane_edge + 1 == 10) begin
          lane_rst_n[k] = 1'b1;
        end
        if (k == 0) begin
          drive_lane(lane_edge + 1);
        end
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Truth is all zero, so every truth codeword is zero and lane 0 carries
  // only its error masks. Each codeword holds three single-bit runs, which
  // count in HIST[0], and every codeword counts in CW_COMPARED.
  fea_lane_frame frames [NUM_SF];
  longint        sf_pin [NUM_SF];
  longint        lane_start [NUM_SF];

  function automatic void build_frames();
    for (int superframe = 0; superframe < NUM_SF; superframe++) begin
      frames[superframe] = new(0, superframe);
      for (int m = 0; m < SF_CODEWORDS; m++) begin
        frames[superframe].truth[m] = '0;
        frames[superframe].error[m] = (128'h1 << 5) | (128'h1 << 40) | (128'h1 << 90);
      end
      frames[superframe].pack();
    end
  endfunction

  function automatic longint core_time_fs(longint cycle);
    return CORE_FIRST_FS + cycle * core_period_fs;
  endfunction

  function automatic void schedule();
    longint start_fs;
    for (int superframe = 0; superframe < NUM_SF; superframe++) begin
      sf_pin[superframe]     = FIRST_PIN + SF_TRUTH_WORDS * superframe;
      start_fs               = core_time_fs(sf_pin[superframe]);
      lane_start[superframe] = (start_fs - lane_first_fs[0]) / LANE_PERIOD_FS - LEAD;
    end
  endfunction

  // Words after the last superframe are idle, so the run ends unaligned
  function automatic void drive_lane(longint cycle);
    longint word_index;
    lane_raw[0]    = '0;
    lane_status[0] = 4'd0;
    for (int superframe = 0; superframe < NUM_SF; superframe++) begin
      word_index = cycle - lane_start[superframe];
      if (word_index >= 0 && word_index < SF_LANE_WORDS) begin
        lane_raw[0]    = frames[superframe].word[word_index];
        lane_status[0] = frames[superframe].status[word_index];
      end
    end
  endfunction

  function automatic void drive_truth(longint cycle);
    longint word_index;
    word_index  = cycle - FIRST_PIN;
    truth_valid = word_index >= 0 && word_index < SF_TRUTH_WORDS * NUM_SF;
    truth_start = truth_valid && word_index % SF_TRUTH_WORDS == 0;
  endfunction

  // ==========================================================================
  // Command and record channels
  // ==========================================================================

  bit         cmd_request;
  bit         cmd_ready_taken;
  packet_t    cmd_request_packet;
  longint     cmd_taken;
  longint     cmd_take_edge;
  bit         outstanding;
  longint     responses;
  record_t    last_response;
  longint     response_offer_edge;
  bit         reset_pending;
  longint     reset_release;

  // Values the two registers held, by core cycle
  counter_t   counter_held [longint];
  counter_t   bin_held [longint];

  always @(negedge core_clk) begin
    if (running) begin
      core_drive(core_edge + 1);
      #(SAMPLE_NS);
      core_sample(core_edge + 1);
    end
  end

  function automatic void core_drive(longint cycle);
    if (reset_pending && cycle >= reset_release) begin
      core_rst_n    = 1'b1;
      reset_pending = 1'b0;
    end
    drive_truth(cycle);
    if (cmd_valid && cmd_ready_taken) begin
      cmd_valid       = 1'b0;
      cmd_ready_taken = 1'b0;
    end
    if (!cmd_valid && cmd_request && !outstanding && core_rst_n) begin
      cmd_valid   = 1'b1;
      cmd_data    = cmd_request_packet;
      cmd_request = 1'b0;
    end
    rec_ready = core_rst_n;
  endfunction

  // Outputs sampled here are those after edge cycle - 1, so a transfer
  // happens at edge cycle and the registers hold their cycle - 1 values.
  function automatic void core_sample(longint cycle);
    counter_held[cycle - 1] = `S3_COUNTER;
    bin_held[cycle - 1]     = `S3_BIN;
    if (!core_rst_n) begin
      return;
    end
    if (cmd_valid && cmd_ready === 1'b1 && !outstanding) begin
      outstanding     = 1'b1;
      cmd_taken       = cmd_taken + 1;
      cmd_take_edge   = cycle;
      cmd_ready_taken = 1'b1;
    end
    if (outstanding && rec_valid === 1'b1 && rec_data[255] === 1'b1 && response_offer_edge < cmd_take_edge) begin
      response_offer_edge = cycle - 1;
    end
    if (rec_valid === 1'b1 && rec_ready && rec_data[255] === 1'b1) begin
      last_response = rec_data;
      outstanding   = 1'b0;
      responses     = responses + 1;
    end
  endfunction

  task automatic command(input packet_t packet, output logic [31:0] data);
    longint wanted;
    wanted             = cmd_taken + 1;
    cmd_request_packet = packet;
    cmd_request        = 1'b1;
    wait (responses >= wanted);
    check(last_response[127:64] === packet && last_response[33:32] === RESPONSE_DONE,
          $sformatf("response %h to packet %h", last_response, packet));
    data = last_response[31:0];
  endtask

  task automatic read_lane0(input logic [7:0] address, output logic [31:0] data);
    command(make_packet(OPCODE_READ, 4'd0, address, 32'h0, 8'h00, 8'h00), data);
  endtask

  // ==========================================================================
  // Deposits and the values a read may return
  // ==========================================================================

  function automatic void deposit_counter(counter_t value);
    force `S3_COUNTER = value;
    release `S3_COUNTER;
  endfunction

  function automatic void deposit_bin(counter_t value);
    force `S3_BIN = value;
    release `S3_BIN;
  endfunction

  function automatic counter_t held(bit is_bin, longint cycle);
    return is_bin ? bin_held[cycle] : counter_held[cycle];
  endfunction

  // A read returns a value that the register held after its packet was taken
  // and before its response was offered.
  function automatic bit held_in_window(bit is_bin, counter_t value, longint first, longint last);
    for (longint cycle = first; cycle <= last; cycle++) begin
      if (held(is_bin, cycle) === value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit carry_in_window(bit is_bin, longint first, longint last);
    return held(is_bin, first) < 48'(CARRY) && held(is_bin, last) >= 48'(CARRY);
  endfunction

  // The pair must be one value that the register held while the low half
  // was read, with its high half taken from the snapshot.
  task automatic read_pair(input bit is_bin, input string name, output counter_t value, output bit across);
    logic [7:0]  address;
    logic [31:0] low;
    logic [31:0] high;
    longint      first;
    longint      last;
    address = is_bin ? HIST_BASE : counter_address(CW_COMPARED);
    read_lane0(address, low);
    first  = cmd_take_edge;
    last   = response_offer_edge;
    across = carry_in_window(is_bin, first, last);
    read_lane0(address + 8'd1, high);
    value = {high[15:0], low};
    check(high[31:16] === 16'h0, $sformatf("%s high half %h has bits 31..16 set", name, high));
    check(held_in_window(is_bin, value, first, last),
          $sformatf("%s read as %h, never held while its low half was read (%h to %h)",
                    name, value, held(is_bin, first), held(is_bin, last)));
  endtask

  task automatic wait_past_carry(input bit is_bin);
    while ((is_bin ? `S3_BIN : `S3_COUNTER) < 48'(CARRY)) begin
      @(negedge core_clk);
    end
    repeat (2) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Low half read before the carry, high half read after it
  task automatic low_before_high_after(input bit is_bin, input string name, input counter_t start);
    logic [7:0]  address;
    logic [31:0] low;
    logic [31:0] high;
    counter_t    value;
    bit          across;
    address = is_bin ? HIST_BASE : counter_address(CW_COMPARED);
    @(negedge core_clk);
    if (is_bin) begin
      deposit_bin(start);
    end else begin
      deposit_counter(start);
    end
    read_lane0(address, low);
    check(held(is_bin, response_offer_edge) < 48'(CARRY), $sformatf("bench: %s carried before its low half was read", name));
    check(held_in_window(is_bin, {16'h0, low}, cmd_take_edge, response_offer_edge),
          $sformatf("%s low half %h never held while read", name, low));
    wait_past_carry(is_bin);
    read_lane0(address + 8'd1, high);
    note($sformatf("%s: low half %h before the carry, high half %h after it", name, low, high));
    check(high === 32'h0, $sformatf("%s high half %h after the carry, the snapshot of its low half is 0000", name, high));

    // the next pair sees the carry
    read_pair(is_bin, name, value, across);
    check(value >= 48'(CARRY), $sformatf("%s read as %h after the carry", name, value));
    note($sformatf("%s reads %h after the carry", name, value));
  endtask

  // Pairs whose low half is read while the register crosses 2^32
  task automatic sweep(input bit is_bin, input string name, input int step);
    counter_t value;
    bit       across;
    int       crossing;
    crossing = 0;
    for (int offset = 0; offset < SWEEP; offset++) begin
      @(negedge core_clk);
      if (is_bin) begin
        deposit_bin(48'(CARRY) - 48'(step * offset + 1));
      end else begin
        deposit_counter(48'(CARRY) - 48'(step * offset + 1));
      end
      read_pair(is_bin, name, value, across);
      if (across) begin
        crossing++;
      end
    end
    note($sformatf("%s: %0d of %0d pairs had the carry inside the low half's read", name, crossing, SWEEP));
    check(crossing >= SWEEP / 2, $sformatf("bench: only %0d %s pairs met the carry", crossing, name));
  endtask

  // One snapshot serves every high half of the lane
  task automatic shared_snapshot();
    logic [31:0] data;
    @(negedge core_clk);
    deposit_counter(48'h0002_0000_0100);
    deposit_bin(48'h0001_0000_0100);
    read_lane0(counter_address(CW_COMPARED), data);
    read_lane0(HIST_BASE, data);
    read_lane0(counter_address(CW_COMPARED) + 8'd1, data);
    check(data === 32'h1, $sformatf("CW_COMPARED high half %h after a low read of HIST[0], whose high half is 0001", data));
    read_lane0(counter_address(ENTRIES_SENT) + 8'd1, data);
    check(data === 32'h1, $sformatf("ENTRIES_SENT high half %h, the snapshot holds 0001", data));
  endtask

  // CONTROL clear, then core reset, between a low and a high half
  task automatic snapshot_kept();
    logic [31:0] data;
    counter_t    value;
    bit          across;
    @(negedge core_clk);
    deposit_counter(48'h0002_FFFF_0000);
    read_lane0(counter_address(CW_COMPARED), data);
    command(make_packet(OPCODE_WRITE, 4'd0, LANE_CONTROL, 32'h1, 8'h00, 8'h00), data);
    read_lane0(counter_address(CW_COMPARED) + 8'd1, data);
    check(data === 32'h2, $sformatf("CW_COMPARED high half %h after a CONTROL clear, the snapshot before it is 0002", data));
    read_pair(1'b0, "CW_COMPARED after the clear", value, across);
    check(value < 48'h1_0000, $sformatf("CW_COMPARED %h soon after a CONTROL clear", value));

    @(negedge core_clk);
    deposit_bin(48'h0005_0000_0000);
    read_lane0(HIST_BASE, data);
    core_rst_n    = 1'b0;
    reset_release = core_edge + 10;
    reset_pending = 1'b1;
    wait (!reset_pending);
    read_lane0(HIST_BASE + 8'd1, data);
    check(data === 32'h5, $sformatf("HIST[0] high half %h after a core reset, the snapshot before it is 0005", data));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    logic [31:0] data;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8;
    end
    core_period_fs = longint'(core_period_ns * 1.0e6 + 0.5);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first_fs[lane] = 2050000 + 103000 * lane;
      lane_rst_n[lane]    = 1'b0;
      lane_raw[lane]      = '0;
      lane_status[lane]   = 4'd0;
    end
    core_rst_n          = 1'b0;
    truth_data          = '0;
    truth_mask          = '0;
    truth_valid         = 1'b0;
    truth_start         = 1'b0;
    rec_ready           = 1'b0;
    cmd_data            = '0;
    cmd_valid           = 1'b0;
    cmd_request         = 1'b0;
    cmd_ready_taken     = 1'b0;
    cmd_taken           = 0;
    cmd_take_edge       = 0;
    outstanding         = 1'b0;
    responses           = 0;
    response_offer_edge = -1;
    reset_pending       = 1'b1;
    reset_release       = 12;
    checks              = 0;
    failures            = 0;
    build_frames();
    schedule();
    clocks_ready = 1'b1;
    running      = 1'b1;

    // lane 0 compares from superframe 1
    wait (core_edge >= sf_pin[1] - 131);
    command(make_packet(OPCODE_WRITE, TARGET_TOP, TOP_LANE_ENABLE, 32'h1, 8'h00, 8'h00), data);
    wait (core_edge >= sf_pin[1] + 40);
    read_lane0(LANE_STATUS, data);
    check(data[2:0] === 3'b111, $sformatf("lane 0 STATUS %h, expected aligned", data));

    low_before_high_after(1'b0, "CW_COMPARED", 48'(CARRY) - 48'd120);
    low_before_high_after(1'b1, "HIST[0]", 48'(CARRY) - 48'd300);
    sweep(1'b0, "CW_COMPARED", 1);
    sweep(1'b1, "HIST[0]", 3);
    shared_snapshot();
    snapshot_kept();
    check(core_edge < sf_pin[NUM_SF - 1], "bench: the cases outlasted the traffic");
    finish_run();
  end

  `undef S3_COUNTER
  `undef S3_BIN

endmodule
