// ============================================================================
// milarite_fea_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1fs

module milarite_fea_tb;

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
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam longint LANE_PERIOD_FS = 846300;
  localparam longint CORE_FIRST_FS  = 2000000;
  localparam real    SAMPLE_NS      = 0.1;
  localparam int     FIRST_PIN      = 200;
  localparam int     MAX_FAILURES   = 25;
  localparam int     LEAD_SECOND    = 6;
  localparam int     LEAD_TURN      = 2;
  localparam int     LEAD_PAUSE     = 150;
  localparam int     LEAD_NO_START  = 8;
  localparam int     LONE_LANE      = 7;
  localparam int     OVERRUN_GAP    = 140;
  localparam int     BOUNDARY_GAP   = 20;
  localparam int     STALE_OFF      = -5;
  localparam int     STALE_ON       = 7;
  localparam longint BEAT_FS        = 623000;
  localparam int     IDLE_FROM      = FIRST_PIN;
  localparam int     IDLE_CYCLES    = 2600;
  localparam int     PART_SECOND    = 8;
  localparam int     GRANT_FIRST    = 13;
  localparam int     GRANT_WAIT     = 6;
  localparam int     RESPONSE_WAIT  = 60;
  localparam int     LONG_PAUSE     = 80;
  localparam int     RAISE_PAUSE    = 100;
  localparam int     SHORT_PAUSE    = 3;
  localparam int     PAIR_SECOND    = 5;
  localparam int     PAIR_RECORDS   = 280;

  string          test_name;
  longint         seed;
  real            core_period_ns;
  longint         core_period_fs;
  longint         lane_first_fs [LANES];
  bit             clocks_ready = 1'b0;
  bit             running      = 1'b0;
  bit             monitor_on   = 1'b0;
  int             failures;
  real            watchdog_ns;

  fea_random      traffic_random;
  fea_random      ready_random;
  fea_random      packet_random;

  // ==========================================================================
  // Traffic plan
  // ==========================================================================

  int                 num_sf;
  int                 lead [LANES];
  int                 kind [];
  bit                 clear_after [];
  int                 reset_superframe;
  bit                 drops_allowed;
  int                 error_bits;
  int                 flag_ppm;
  longint             sf_pin [];
  int                 gap_word [];
  int                 gap_length [];
  int                 extra_words [];
  bit                 start_dropped [];
  longint             lane_start [];
  int                 slip [];
  int                 lead_plan [];
  int                 sf_lead [];
  fea_truth_stream    stream;
  fea_lane_frame      frames [];
  fea_lane_expect     expected [LANES];
  fea_lane_scoreboard board [LANES];

  function automatic int slot_of(int lane, int superframe);
    return lane * num_sf + superframe;
  endfunction

  function automatic int kind_of(int lane, int superframe);
    if (superframe < 0 || superframe >= num_sf) begin
      return KIND_SKIP;
    end
    return kind[slot_of(lane, superframe)];
  endfunction

  function automatic void set_kind(int lane, int first, int last, int value);
    for (int superframe = first; superframe <= last; superframe++) begin
      kind[slot_of(lane, superframe)] = value;
    end
  endfunction

  // Leads of 13 to 15 and 101 to 118 words depend on the clocks' phase, and no run uses them
  function automatic bit lead_aligns(int words);
    return words >= 16 && words <= 100;
  endfunction

  function automatic bit lead_never_aligns(int words);
    return words <= 12 || words >= 119;
  endfunction

  function automatic longint pin(int superframe);
    return sf_pin[superframe];
  endfunction

  // Valid truth words of a superframe, fewer than 144 where the next
  // truth_start comes early, and more where it runs long
  function automatic int words_in(int superframe);
    return SF_TRUTH_WORDS + extra_words[superframe];
  endfunction

  // Core cycles from a superframe's truth_start to the next one
  function automatic longint span(int superframe);
    return longint'(words_in(superframe) + gap_length[superframe]);
  endfunction

  // ==========================================================================
  // Time bookkeeping
  // ==========================================================================

  longint core_edge;
  longint lane_edge [LANES];

  function automatic longint core_time_fs(longint cycle);
    return CORE_FIRST_FS + cycle * core_period_fs;
  endfunction

  function automatic longint lane_time_fs(int lane, longint cycle);
    return lane_first_fs[lane] + cycle * LANE_PERIOD_FS;
  endfunction

  // Lane cycle that holds a given instant
  function automatic longint lane_cycle_at(int lane, longint time_fs);
    return (time_fs - lane_first_fs[lane]) / LANE_PERIOD_FS;
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void end_run();
    note($sformatf("run %s ends at core cycle %0d", test_name, core_edge));
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d checks failed in run %s", failures, test_name);
      $error("milarite_fea_tb: run %s failed", test_name);
      $finish;
    end
  endfunction

  function automatic void fail(string text);
    failures++;
    $display("FAIL at %0.3f ns (core cycle %0d): %s", now_ns(), core_edge, text);
    if (failures >= MAX_FAILURES) begin
      $display("Too many failures, run stopped");
      end_run();
    end
  endfunction

  function automatic void fatal(string text);
    fail(text);
    end_run();
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", now_ns(), text);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    core_clk = 1'b0;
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

  // ==========================================================================
  // Lane drivers
  // ==========================================================================

  int         lane_sf      [LANES];
  longint     lane_reset_assert  [LANES];
  longint     lane_reset_release [LANES];
  lane_word_t idle_pattern [LANES];
  bit         code_seen    [16];

  // Word w of a superframe goes out w lane cycles after its start word, so
  // the lead stays exact and the spare cycle of every 136.12 becomes an idle
  // word ahead of the next start.
  function automatic void drive_lane(int lane);
    longint        cycle;
    longint        word_index;
    int            superframe;
    fea_lane_frame frame;
    cycle = lane_edge[lane] + 1;
    if (cycle == lane_reset_assert[lane]) begin
      lane_rst_n[lane] = 1'b0;
    end
    if (cycle == lane_reset_release[lane]) begin
      lane_rst_n[lane] = 1'b1;
    end
    // a negative slip cuts the superframe ahead of the start word short
    superframe = lane_sf[lane];
    if (superframe + 1 < num_sf && lane_start[slot_of(lane, superframe + 1)] >= 0
        && cycle >= lane_start[slot_of(lane, superframe + 1)]) begin
      superframe    = superframe + 1;
      lane_sf[lane] = superframe;
    end
    word_index = -1;
    if (superframe < num_sf && lane_start[slot_of(lane, superframe)] >= 0) begin
      if (cycle >= lane_start[slot_of(lane, superframe)]) begin
        word_index = cycle - lane_start[slot_of(lane, superframe)];
      end
    end
    if (word_index >= SF_LANE_WORDS) begin
      fatal($sformatf("bench: lane %0d missed superframe %0d", lane, superframe));
    end
    if (word_index >= 0) begin
      frame             = frames[slot_of(lane, superframe)];
      lane_raw[lane]    = frame.word[word_index];
      lane_status[lane] = frame.status[word_index];
      if (kind_of(lane, superframe) == KIND_COMPARE) begin
        code_seen[frame.status[word_index]] = 1'b1;
      end
      if (word_index == SF_LANE_WORDS - 1) begin
        lane_sf[lane] = superframe + 1;
      end
    end else begin
      idle_pattern[lane] = {idle_pattern[lane][190:0], idle_pattern[lane][191] ^ idle_pattern[lane][122]};
      lane_raw[lane]     = idle_pattern[lane];
      lane_status[lane]  = 4'd0;

      // slip words, clean word pairs A and B, right before the start word
      if (superframe < num_sf && lane_start[slot_of(lane, superframe)] >= 0
          && cycle >= lane_start[slot_of(lane, superframe)] - slip[slot_of(lane, superframe)]) begin
        lane_status[lane] = (lane_start[slot_of(lane, superframe)] - cycle) % 2 == 0 ? 4'd1 : 4'd7;
      end
      if (kind_of(lane, superframe) == KIND_COMPARE && kind_of(lane, superframe - 1) == KIND_COMPARE) begin
        code_seen[0] = 1'b1;
      end
    end
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : lane_side
    initial begin : lane_clock
      lane_clk[k] = 1'b0;
      wait (clocks_ready);
      #(real'(lane_first_fs[k]) * 1.0e-6);
      forever begin
        lane_clk[k]  = 1'b1;
        lane_edge[k] = lane_edge[k] + 1;
        #(real'(LANE_PERIOD_FS / 2) * 1.0e-6);
        lane_clk[k]  = 1'b0;
        #(real'(LANE_PERIOD_FS - LANE_PERIOD_FS / 2) * 1.0e-6);
      end
    end

    always @(negedge lane_clk[k]) begin
      if (running) begin
        drive_lane(k);
      end
    end
  end

  // ==========================================================================
  // Command channel rules
  // ==========================================================================

  // The rules are judged at the pins in every run, on their own state, so
  // that they hold whatever the driver below believes about its packets.
  localparam int RESET_READY_WAIT = 4;

  packet_t     rule_pending [$];
  longint      rule_transfers;
  longint      rule_responses;
  longint      rule_cleared;
  longint      rule_transfer_edge;
  longint      rule_response_edge;
  longint      rule_release_edge;
  bit          rule_in_reset;
  bit          rule_quiet;
  bit          rule_ready_before;
  bit          rule_transfer_before;
  bit          rule_ready_reported;

  bit          burst_active;
  bit          burst_follow;
  packet_t     burst_packets [$];
  longint      burst_gaps [$];
  logic [7:0]  enable_shadow;

  // Expected status and read data in the commands run, which carries no
  // traffic, so only registers with a fixed value are read there
  function automatic void judge_response(packet_t packet, record_t record);
    logic [1:0]  status;
    logic [31:0] data;
    bit          known;
    status = packet_status(packet);
    data   = 32'h0;
    known  = 1'b1;
    if (status == RESPONSE_DONE && packet[63:60] == OPCODE_READ) begin
      if (packet[59:56] == TARGET_TOP) begin
        case (packet[47:40])
          TOP_ID          : data = ID_VALUE;
          TOP_LANE_ENABLE : data = {24'h0, enable_shadow};
          8'h03, 8'h06    : data = 32'h0;
          default         : known = 1'b0;
        endcase
      end else begin
        known = packet[47:40] inside {LANE_CONTROL, LANE_ALIGN_COUNT, 8'h03, 8'h04, 8'h14};
      end
    end
    if (status == RESPONSE_DONE && packet[63:60] == OPCODE_WRITE
        && packet[59:56] == TARGET_TOP && packet[47:40] == TOP_LANE_ENABLE) begin
      enable_shadow = packet[7:0];
    end
    if (record[33:32] !== status || (known && record[31:0] !== data)) begin
      fail($sformatf("response %h to packet %h, expected status %0d and data %h",
                     record[33:0], packet, status, data));
    end
  endfunction

  function automatic void command_rules(longint cycle);
    bit      transfer;
    bit      response;
    packet_t packet;

    // core reset
    if (core_rst_n !== 1'b1) begin
      // Both outputs fall at the first edge in the reset, and what is
      // offered and taken at that edge transfers there.
      if (rule_in_reset && (cmd_ready !== 1'b0 || rec_valid !== 1'b0)) begin
        fail($sformatf("cmd_ready %b or rec_valid %b not low during core reset", cmd_ready, rec_valid));
      end
      if (!rule_in_reset) begin
        if (rec_valid === 1'b1 && rec_ready === 1'b1 && rec_data[255] === 1'b1 && rule_pending.size() != 0) begin
          void'(rule_pending.pop_front());
          rule_responses++;
        end
        if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
          rule_pending.push_back(cmd_data);
          rule_transfers++;
        end
      end
      rule_cleared         += rule_pending.size();
      rule_pending.delete();
      rule_in_reset        = 1'b1;
      rule_quiet           = 1'b1;
      rule_response_edge   = -1;
      rule_ready_before    = 1'b0;
      rule_transfer_before = 1'b0;
      enable_shadow        = 8'h00;
      return;
    end
    if (rule_in_reset) begin
      rule_in_reset     = 1'b0;
      rule_release_edge = cycle;
    end
    transfer = cmd_valid === 1'b1 && cmd_ready === 1'b1;
    response = rec_valid === 1'b1 && rec_ready === 1'b1 && rec_data[255] === 1'b1;

    // acceptance
    if (rule_pending.size() != 0 && cmd_ready !== 1'b0 && !rule_ready_reported) begin
      fail($sformatf("cmd_ready %b before the response to packet %h was taken", cmd_ready, rule_pending[0]));
      rule_ready_reported = 1'b1;
    end
    if (cycle == rule_response_edge + 1 && cmd_ready !== 1'b0) begin
      fail($sformatf("cmd_ready %b in the first cycle after the response transfer", cmd_ready));
    end
    if (cycle == rule_response_edge + 2 && cmd_ready !== 1'b1) begin
      fail($sformatf("cmd_ready %b in the second cycle after the response transfer", cmd_ready));
    end
    if (rule_ready_before && !rule_transfer_before && cmd_ready !== 1'b1) begin
      fail("cmd_ready fell without a transfer");
    end
    if (cycle == rule_release_edge + RESET_READY_WAIT && rule_transfer_edge < rule_release_edge
        && cmd_ready !== 1'b1) begin
      fail($sformatf("cmd_ready still low %0d cycles after the core reset ended", RESET_READY_WAIT));
    end
    if (rule_quiet && rec_valid !== 1'b0) begin
      fail("record offered after a core reset before any packet was taken");
    end

    // responses in packet order
    if (response) begin
      if (rule_pending.size() == 0) begin
        fail($sformatf("response to packet %h with no packet waiting", rec_data[127:64]));
      end else begin
        packet = rule_pending.pop_front();
        if (rec_data[127:64] !== packet) begin
          fail($sformatf("response to packet %h where packet %h was due", rec_data[127:64], packet));
        end else if (test_name == "commands") begin
          judge_response(packet, rec_data);
        end
      end
      rule_responses++;
      rule_response_edge = cycle;
    end

    if (transfer) begin
      if (burst_active && burst_follow) begin
        burst_gaps.push_back(cycle - rule_response_edge);
      end
      burst_follow        = burst_active;
      rule_pending.push_back(cmd_data);
      rule_transfers++;
      rule_transfer_edge  = cycle;
      rule_quiet          = 1'b0;
      rule_ready_reported = 1'b0;
    end
    rule_ready_before    = cmd_ready === 1'b1;
    rule_transfer_before = transfer;
  endfunction

  // Back-to-back sender: the next packet goes out in the cycle after each
  // transfer, so one is waiting whenever cmd_ready falls
  function automatic void burst_drive(longint cycle);
    if (!burst_active || (cmd_valid && rule_transfer_edge != cycle - 1)) begin
      return;
    end
    cmd_valid = 1'b0;
    if (burst_packets.size() != 0) begin
      cmd_valid      = 1'b1;
      cmd_data       = burst_packets.pop_front();
      cmd_offer_edge = cycle;
    end
  endfunction

  initial begin : command_channel_rules
    rule_pending.delete();
    rule_transfers       = 0;
    rule_responses       = 0;
    rule_cleared         = 0;
    rule_transfer_edge   = -1;
    rule_response_edge   = -1;
    rule_release_edge    = -1;
    rule_in_reset        = 1'b0;
    rule_quiet           = 1'b0;
    rule_ready_before    = 1'b0;
    rule_transfer_before = 1'b0;
    rule_ready_reported  = 1'b0;
    burst_active         = 1'b0;
    burst_follow         = 1'b0;
    burst_packets.delete();
    burst_gaps.delete();
    enable_shadow        = 8'h00;
    wait (monitor_on);
    forever begin
      @(negedge core_clk);
      #(2 * SAMPLE_NS);
      if (running && monitor_on) begin
        command_rules(core_edge + 1);
      end
    end
  end

  // ==========================================================================
  // Core-side driver and monitor
  // ==========================================================================

  int          truth_sf;
  longint      core_reset_assert;
  longint      core_reset_release;
  longint      ready_low_from [$];
  longint      ready_low_until [$];
  longint      ready_toggle_from;
  longint      ready_toggle_until;
  longint      ready_random_from;
  longint      ready_random_until;
  int          ready_random_ppm;

  bit          cmd_request;
  packet_t     cmd_request_packet;
  bit          cmd_drop;
  longint      cmd_offer_edge;
  longint      cmd_take_edge;
  longint      cmd_taken;
  bit          outstanding;
  packet_t     outstanding_packet;
  bit          ready_fault_reported;
  longint      responses;
  record_t     last_response;
  longint      response_edge;
  longint      records_at_take;
  longint      ready_after_take;

  bit          offer_held;
  record_t     held_record;
  longint      records_taken;
  longint      last_entry_edge;
  logic [7:0]  enable_mask;
  bit          idle_window;
  longint      idle_offers;

  function automatic void drive_truth(longint cycle);
    longint word_index;
    int     stream_index;
    bit     in_gap;
    in_gap = 1'b0;
    if (truth_sf < num_sf && sf_pin[truth_sf] >= 0 && cycle >= sf_pin[truth_sf]) begin
      word_index = cycle - sf_pin[truth_sf];
      if (gap_word[truth_sf] >= 0 && word_index >= gap_word[truth_sf]) begin
        in_gap     = word_index < gap_word[truth_sf] + gap_length[truth_sf];
        word_index = word_index - gap_length[truth_sf];
      end
    end
    if (truth_sf < num_sf && sf_pin[truth_sf] >= 0 && cycle >= sf_pin[truth_sf] && !in_gap) begin
      if (word_index >= words_in(truth_sf)) begin
        fatal($sformatf("bench: truth of superframe %0d overrun", truth_sf));
      end
      stream_index = stream.first_word(truth_sf) + int'(word_index);
      truth_data   = stream.data[stream_index];
      truth_mask   = stream.mask[stream_index];
      truth_valid = 1'b1;
      truth_start = (word_index == 0) && !start_dropped[truth_sf];
      if (word_index == words_in(truth_sf) - 1) begin
        truth_sf = truth_sf + 1;
      end
    end else begin
      truth_data  = ~truth_data;
      truth_mask  = ~truth_mask;
      truth_valid = 1'b0;
      truth_start = 1'b0;
    end
  endfunction

  function automatic bit ready_policy(longint cycle);
    foreach (ready_low_from[index]) begin
      if (cycle >= ready_low_from[index] && cycle < ready_low_until[index]) begin
        return 1'b0;
      end
    end
    if (cycle >= ready_toggle_from && cycle < ready_toggle_until) begin
      return cycle % 2 == 0;
    end
    if (cycle >= ready_random_from && cycle < ready_random_until) begin
      return ready_random.chance(ready_random_ppm);
    end
    return 1'b1;
  endfunction

  // Entries queued inside the block are lost at a core reset
  function automatic void core_reset_taken();
    for (int lane = 0; lane < LANES; lane++) begin
      board[lane].flush_through(reset_superframe);
    end
    records_taken = 0;
    enable_mask   = 8'h00;
    offer_held    = 1'b0;
    if (test_name == "commands") begin
      // The packet in flight gets no response
      cmd_taken   = cmd_taken - longint'(outstanding);
      outstanding = 1'b0;
    end else if (outstanding || cmd_valid) begin
      fatal("bench: core reset with a packet in flight");
    end
  endfunction

  function automatic void core_drive(longint cycle);
    if (cycle == core_reset_assert) begin
      core_rst_n = 1'b0;
      core_reset_taken();
    end
    if (cycle == core_reset_release) begin
      core_rst_n = 1'b1;
    end
    drive_truth(cycle);
    if (cmd_drop) begin
      cmd_valid = 1'b0;
      cmd_drop  = 1'b0;
    end
    if (!cmd_valid && cmd_request && !outstanding && core_rst_n) begin
      cmd_valid      = 1'b1;
      cmd_data       = cmd_request_packet;
      cmd_request    = 1'b0;
      cmd_offer_edge = cycle;
    end
    rec_ready = core_rst_n && monitor_on && ready_policy(cycle);
    burst_drive(cycle);
  endfunction

  // ==========================================================================
  // Merge grant order
  // ==========================================================================

  // Lanes 3 to 5 stay saturated in the last superframes of the backpressure
  // run, while the other lanes go quiet.
  function automatic bit grant_heavy(int lane);
    return lane >= 3 && lane <= 5;
  endfunction

  int          grant_phase;
  longint      grant_all_from;
  longint      grant_all_until;
  longint      grant_three_from;
  longint      grant_three_until;
  int          grant_judged [2];
  int          grant_steps;
  int          grant_last_lead;
  int          grant_since [LANES];

  function automatic void grant_start(int phase);
    grant_phase     = phase;
    grant_last_lead = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      grant_since[lane] = 0;
    end
  endfunction

  // Every lane that offers two entries is served in rotating order, two
  // lanes a record, so between two grants of a lane stand at most six others.
  function automatic void grant_rules(longint cycle, int full, int lane [SLOTS]);
    int    count [LANES];
    int    served [$];
    int    lead;
    string text;
    if (cycle >= grant_all_from && cycle < grant_all_until && grant_phase != 1) begin
      grant_start(1);
    end else if (cycle >= grant_three_from && cycle < grant_three_until && grant_phase != 2) begin
      grant_start(2);
    end else if (!(cycle >= grant_all_from && cycle < grant_all_until)
                 && !(cycle >= grant_three_from && cycle < grant_three_until)) begin
      grant_phase = 0;
      return;
    end
    count = '{default: 0};
    for (int slot = 0; slot < full; slot++) begin
      count[lane[slot]]++;
    end
    text = "";
    for (int index = 0; index < LANES; index++) begin
      if (count[index] != 0) begin
        served.push_back(index);
        text = {text, $sformatf(" %0d:%0d", index, count[index])};
      end
    end
    grant_judged[grant_phase - 1]++;

    if (served.size() != 2 || count[served[0]] != 2 || count[served[1]] != 2) begin
      fail($sformatf("merge grant: record with lanes%s while %s offer two entries each", text,
                     grant_phase == 1 ? "all lanes" : "lanes 3, 4 and 5"));
      return;
    end
    if (grant_phase == 1) begin
      lead = served[1] == served[0] + 1 ? served[0] : (served[0] == 0 && served[1] == LANES - 1) ? LANES - 1 : -1;
      if (lead < 0) begin
        fail($sformatf("merge grant: lanes%s are not neighbours in the rotating order", text));
      end else if (grant_last_lead >= 0 && lead == (grant_last_lead + 1) % LANES) begin
        grant_steps++;
      end
      grant_last_lead = lead;
    end else if (!grant_heavy(served[0]) || !grant_heavy(served[1])) begin
      fail($sformatf("merge grant: lanes%s served while only lanes 3, 4 and 5 offer entries", text));
    end
    for (int index = 0; index < LANES; index++) begin
      if (grant_phase == 2 && !grant_heavy(index)) begin
        continue;
      end
      grant_since[index] = count[index] != 0 ? 0 : grant_since[index] + 1;
      if (grant_since[index] > GRANT_WAIT) begin
        fail($sformatf("merge grant: lane %0d left out of %0d records in a row", index, grant_since[index]));
        grant_since[index] = 0;
      end
    end
  endfunction

  // The lead seen at rec_* is the grant's lead shifted by the delay from
  // the grant to the pins. No document fixes that delay, and it grows by a
  // cycle wherever the log banks leave a gap in the records. Each run of
  // records taken in consecutive cycles is therefore judged at each of the
  // eight lead phases, and the phase that fits it best counts.
  longint      pair_from [2];
  longint      pair_until [2];
  logic [7:0]  pair_offers [2];
  int          pair_records [2];
  int          pair_broken [2];
  string       pair_first [2];
  int          pair_window;
  longint      pair_last;
  int          pair_phase_broken [LANES];
  string       pair_phase_first [LANES];

  function automatic string lanes_text(logic [7:0] mask);
    string text;
    text = "";
    for (int index = 0; index < LANES; index++) begin
      if (mask[index]) begin
        text = {text, text == "" ? "" : ", ", $sformatf("%0d", index)};
      end
    end
    return text;
  endfunction

  function automatic string lane_counts_text(int count [LANES]);
    string text;
    text = "";
    for (int index = 0; index < LANES; index++) begin
      if (count[index] != 0) begin
        text = {text, $sformatf(" %0d:%0d", index, count[index])};
      end
    end
    return text;
  endfunction

  // ends the current run of consecutive records
  function automatic void pair_close();
    int best;
    if (pair_window >= 0) begin
      best = 0;
      for (int phase = 1; phase < LANES; phase++) begin
        if (pair_phase_broken[phase] < pair_phase_broken[best]) begin
          best = phase;
        end
      end
      pair_broken[pair_window] += pair_phase_broken[best];
      if (pair_first[pair_window] == "" && pair_phase_broken[best] != 0) begin
        pair_first[pair_window] = pair_phase_first[best];
      end
    end
    pair_window = -1;
    for (int phase = 0; phase < LANES; phase++) begin
      pair_phase_broken[phase] = 0;
      pair_phase_first[phase]  = "";
    end
  endfunction

  function automatic void pair_rules(longint cycle, int full, int lane [SLOTS]);
    int    window;
    int    count [LANES];
    string problem;
    window = -1;
    for (int index = 0; index < 2; index++) begin
      if (cycle >= pair_from[index] && cycle < pair_until[index]) begin
        window = index;
      end
    end
    if (window != pair_window || cycle != pair_last + 1) begin
      pair_close();
    end
    pair_last = cycle;
    if (window < 0) begin
      return;
    end
    pair_window = window;
    count = '{default: 0};
    for (int slot = 0; slot < full; slot++) begin
      count[lane[slot]]++;
    end
    pair_records[window]++;
    for (int phase = 0; phase < LANES; phase++) begin
      problem = grant_problem(int'((cycle + phase) % LANES), pair_offers[window], count);
      if (problem != "") begin
        pair_phase_broken[phase]++;
        if (pair_phase_first[phase] == "") begin
          pair_phase_first[phase] = $sformatf("record at cycle %0d with lanes%s: %s", cycle,
                                              lane_counts_text(count), problem);
        end
      end
    end
  endfunction

  function automatic void take_entry_record(longint cycle, record_t record);
    int     full;
    int     lane [SLOTS];
    entry_t entry [SLOTS];
    string  problem;
    full = record_slots(record, lane, entry, problem);
    if (full < 0) begin
      fail($sformatf("entry record %h: %s", record, problem));
      return;
    end
    grant_rules(cycle, full, lane);
    pair_rules(cycle, full, lane);
    for (int slot = 0; slot < full; slot++) begin
      if (!board[lane[slot]].accept(entry[slot])) begin
        fail($sformatf("entry stream: %s (record slot %0d)", board[lane[slot]].problem, slot));
      end
    end
    records_taken   = records_taken + 1;
    last_entry_edge = cycle;
  endfunction

  // A response enters the output stage ahead of records still in the log
  // banks, so once rec_ready returns it leaves behind at most two entry
  // records. Only packets held back long enough to be answered are judged.
  function automatic void take_response(longint cycle, record_t record);
    if (!outstanding) begin
      fail($sformatf("response record without a packet: %h", record));
      return;
    end
    if (ready_after_take - cmd_take_edge >= RESPONSE_WAIT) begin
      note($sformatf("response held %0d cycles by rec_ready, left behind %0d entry records",
                     ready_after_take - cmd_take_edge, records_taken - records_at_take));
      if (records_taken - records_at_take > 2) begin
        fail($sformatf("response to packet %h left behind %0d entry records once rec_ready returned",
                       outstanding_packet, records_taken - records_at_take));
      end
    end
    if (record[254:128] != '0 || record[63:34] != '0 || record[127:64] !== outstanding_packet) begin
      fail($sformatf("response %h does not match packet %h", record, outstanding_packet));
    end
    last_response = record;
    response_edge = cycle;
    outstanding   = 1'b0;
    responses     = responses + 1;
  endfunction

  function automatic void core_sample(longint cycle);
    if (!monitor_on) begin
      return;
    end
    if (!core_rst_n) begin
      if (cycle > core_reset_assert && (rec_valid !== 1'b0 || cmd_ready !== 1'b0)) begin
        fail($sformatf("rec_valid %b or cmd_ready %b not low during core reset", rec_valid, cmd_ready));
      end
      offer_held = 1'b0;
      return;
    end
    if ($isunknown(rec_valid) || $isunknown(cmd_ready)) begin
      fail($sformatf("rec_valid %b or cmd_ready %b unknown", rec_valid, cmd_ready));
    end

    // command channel
    if (outstanding && cmd_ready === 1'b1 && !ready_fault_reported) begin
      fail($sformatf("cmd_ready high before the response of packet %h was taken", outstanding_packet));
      ready_fault_reported = 1'b1;
    end
    if (!outstanding && responses > 0 && cycle == response_edge + 1 && cmd_ready !== 1'b0) begin
      fail("cmd_ready high in the first cycle after a response transfer");
    end
    if (!outstanding && responses > 0 && cycle == response_edge + 2 && cmd_ready !== 1'b1) begin
      fail("cmd_ready still low in the second cycle after a response transfer");
    end
    if (cmd_valid && cmd_ready === 1'b1 && !outstanding) begin
      outstanding          = 1'b1;
      outstanding_packet   = cmd_data;
      ready_fault_reported = 1'b0;
      cmd_take_edge        = cycle;
      cmd_taken            = cmd_taken + 1;
      cmd_drop             = 1'b1;
      records_at_take      = records_taken;
      ready_after_take     = -1;
    end
    if (cmd_valid && !cmd_drop && cycle - cmd_offer_edge > 3000) begin
      fatal($sformatf("packet %h offered for 3000 cycles and never taken", cmd_data));
    end
    if (outstanding && cycle - cmd_take_edge > 40000) begin
      fatal($sformatf("no response to packet %h", outstanding_packet));
    end

    // record channel
    if (idle_window && rec_valid !== 1'b0) begin
      idle_offers++;
    end
    if (offer_held && (rec_valid !== 1'b1 || rec_data !== held_record)) begin
      fail("offered record withdrawn or changed before its transfer");
    end
    offer_held = 1'b0;
    if (outstanding && rec_ready && ready_after_take < 0) begin
      ready_after_take = cycle;
    end
    if (rec_valid === 1'b1) begin
      if ($isunknown(rec_data)) begin
        fail("rec_data unknown while rec_valid is high");
      end else if (rec_ready) begin
        if (rec_data[255]) begin
          take_response(cycle, rec_data);
        end else begin
          take_entry_record(cycle, rec_data);
        end
      end else begin
        offer_held  = 1'b1;
        held_record = rec_data;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (running) begin
      core_drive(core_edge + 1);
      #(SAMPLE_NS);
      core_sample(core_edge + 1);
    end
  end

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_ns);
    fatal($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================

  // Flags of a quiet superframe are cleared from 12 words ahead of it, so
  // that no interleaved symbol of that superframe carries a flag.
  function automatic bit flags_quiet(int lane, int superframe, int position);
    if (kind_quiet(kind_of(lane, superframe))) begin
      return 1'b1;
    end
    return position >= words_in(superframe) - 12 && kind_quiet(kind_of(lane, superframe + 1));
  endfunction

  function automatic int run_length();
    int draw;
    draw = traffic_random.below(100);
    if (draw < 80) begin
      return 1;
    end
    if (draw < 95) begin
      return 2 + traffic_random.below(14);
    end
    return 16 + traffic_random.below(25);
  endfunction

  // Error runs are placed until 2e-3 of the frame's bits are in error. The
  // first run is over 16 bits and crosses a codeword boundary, as do half of
  // the later long runs. Decoder outcomes are then loosely tied to the errors.
  function automatic void add_noise(fea_lane_frame frame);
    int placed;
    int start;
    int length;
    int count;
    int draw;
    int position;
    placed = 0;
    while (placed < error_bits) begin
      length = placed == 0 ? HIST_BINS + 1 + traffic_random.below(24) : run_length();
      if (length > error_bits - placed) begin
        length = error_bits - placed;
      end
      if (length >= HIST_BINS && (placed == 0 || traffic_random.chance(500000))) begin
        start = CODEWORD_BITS * (1 + traffic_random.below(SF_CODEWORDS - 1)) - length / 2;
      end else begin
        start = traffic_random.below(SF_CODEWORDS * CODEWORD_BITS - length);
      end
      for (int offset = 0; offset < length; offset++) begin
        position = start + offset;
        if (!frame.error[position / CODEWORD_BITS][position % CODEWORD_BITS]) begin
          frame.error[position / CODEWORD_BITS][position % CODEWORD_BITS] = 1'b1;
          placed++;
        end
      end
    end
    for (int m = 0; m < SF_CODEWORDS; m++) begin
      count = frame.error_count(m);
      draw  = traffic_random.below(1000);
      if (count == 0) begin
        frame.outcome[m] = draw < 970 ? OUTCOME_CLEAN : (draw < 985 ? OUTCOME_CORRECTED : OUTCOME_UNCORRECTABLE);
      end else if (count == 1) begin
        frame.outcome[m] = draw < 900 ? OUTCOME_CORRECTED : (draw < 950 ? OUTCOME_CLEAN : OUTCOME_UNCORRECTABLE);
      end else begin
        frame.outcome[m] = draw < 600 ? OUTCOME_UNCORRECTABLE : (draw < 900 ? OUTCOME_CORRECTED : OUTCOME_CLEAN);
      end
    end
    frame.outcome[0] = (frame.superframe + frame.lane) % 3;
  endfunction

  function automatic codeword_t random_mask(int bits);
    codeword_t mask;
    mask = '0;
    while ($countones(mask) < bits) begin
      mask[traffic_random.below(CODEWORD_BITS)] = 1'b1;
    end
    return mask;
  endfunction

  // Runs of five inside every eight-bit block but one, whose bits 112 to
  // 119 hold a run of seven, or a run of six and a single error
  function automatic codeword_t block_runs(int m);
    codeword_t mask;
    mask = '0;
    for (int block = 0; block < CODEWORD_BITS / 8; block++) begin
      if (block != 14) begin
        mask[8 * block + 1 + m % 2 +: 5] = 5'h1F;
      end
    end
    mask[112 +: 8] = m % 2 == 0 ? 8'b0111_1111 : 8'b1011_1111;
    return mask;
  endfunction

  // Exactly count of the twelve symbols of codeword m carry a flag, each
  // set in the truth word that feeds it through the interleaver
  function automatic void plant_flags(int lane, int superframe, int m, int count);
    int          word;
    int          share;
    truth_mask_t mask;
    for (int t = 0; t < 12; t++) begin
      word                   = stream.source_word(superframe, 12 * m + t, share);
      mask                   = stream.mask[word];
      mask[8 * share + lane] = t < count;
      stream.mask[word]      = mask;
    end
  endfunction

  // The codewords that the first 12 words after a long superframe complete
  // have results that are left open, because the interleaver then holds
  // symbols of the extra words. Every valid word from 16 ahead of the next
  // truth_start to 11 behind it is therefore made the same word, so those
  // codewords come out the same whichever of these words feed them.
  function automatic void even_out_long_ends();
    int          next;
    int          owner;
    truth_mask_t mask;
    for (int superframe = 0; superframe + 1 < num_sf; superframe++) begin
      if (extra_words[superframe] <= 0) begin
        continue;
      end
      next = stream.first_word(superframe + 1);
      for (int word = next - 15; word < next + 12; word++) begin
        owner             = word < next ? superframe : superframe + 1;
        stream.data[word] = stream.data[next - 16];
        mask              = stream.mask[next - 16];
        for (int lane = 0; lane < LANES; lane++) begin
          if (flags_quiet(lane, owner, word - stream.first_word(owner))) begin
            for (int share = 0; share < SHARE_SYMBOLS; share++) begin
              mask[8 * share + lane] = 1'b0;
            end
          end
        end
        stream.mask[word] = mask;
      end
    end
  endfunction

  function automatic void plant_special_flags();
    if (test_name == "workload") begin
      for (int m = 60; m <= 63; m++) begin
        plant_flags(3, 3, m, 8);
      end
    end
  endfunction

  function automatic bit pair_saturated(int lane, int superframe);
    if (superframe >= 1 && superframe < PAIR_SECOND - 1) begin
      return lane == 4 || lane == 6;
    end
    return superframe >= PAIR_SECOND && (lane == 1 || lane == 4 || lane == 6);
  endfunction

  function automatic bit pair_sparse(int lane, int superframe);
    if (superframe >= 1 && superframe < PAIR_SECOND - 1) begin
      return lane == 5;
    end
    return superframe >= PAIR_SECOND && !pair_saturated(lane, superframe);
  endfunction

  function automatic void apply_special(fea_lane_frame frame);
    int lane;
    int superframe;
    lane       = frame.lane;
    superframe = frame.superframe;

    // eight flags, the count with only bit 3 set
    if (test_name == "workload" && superframe == 3 && lane == 3) begin
      for (int m = 60; m <= 63; m++) begin
        frame.outcome[m] = m % 2 == 0 ? OUTCOME_CLEAN : OUTCOME_CORRECTED;
      end
    end

    // runs ending inside every eight-bit block of both slots
    if (test_name == "lane_reset" && superframe == 5) begin
      for (int m = 100; m <= 105; m++) begin
        frame.error[m] = block_runs(m);
      end
    end

    if (test_name == "workload" && superframe == 4 && (lane == 2 || lane == 5)) begin
      frame.error[100]   = (128'h1 << 3) | (128'h1 << 40) | (128'h1 << 41) | (128'h1 << 99) | (128'h1 << 126);
      frame.outcome[100] = OUTCOME_UNCORRECTABLE;
    end
    if (test_name == "backpressure" && lane == 4 && (superframe == 4 || superframe == 5)) begin
      add_noise(frame);
    end

    // every codeword gives four entries, more than the merge tree takes
    if (test_name == "backpressure" && superframe >= GRANT_FIRST) begin
      for (int m = 0; m < SF_CODEWORDS; m++) begin
        frame.error[m] = random_mask(4 + traffic_random.below(4));
      end
    end
    if (test_name == "enable_cycle" && superframe == 1 && lane <= 1) begin
      for (int m = 199; m <= 202; m++) begin
        frame.error[m]   = random_mask(5);
        frame.outcome[m] = OUTCOME_UNCORRECTABLE;
      end
    end
    if (test_name == "enable_cycle" && superframe == 6 && (lane == 1 || lane == 3)) begin
      frame.error[200] = 128'h1 << 17;
      frame.error[202] = 128'h1 << 64;
    end

    // One error in every codeword of lane 0. The error of the last codeword
    // compared stays off bit 127, which a long or cut superframe clears to
    // keep its runs closed.
    if (test_name == "long_superframe" && lane == 0) begin
      for (int m = 0; m < SF_CODEWORDS; m++) begin
        frame.error[m]   = codeword_t'(1) << traffic_random.below(m == frame.codewords - 1 ? CODEWORD_BITS - 1 : CODEWORD_BITS);
        frame.outcome[m] = traffic_random.below(3);
      end
    end

    // Saturated lanes give four entries from every codeword. Sparse lanes
    // give one entry from one codeword in five, drawn at random, so that two
    // of their entries at times arrive together. The others give none.
    if (test_name == "pair_grant") begin
      for (int m = 0; m < SF_CODEWORDS; m++) begin
        frame.error[m]   = '0;
        frame.outcome[m] = OUTCOME_CLEAN;
        if (pair_saturated(lane, superframe)) begin
          frame.error[m]   = random_mask(4 + traffic_random.below(9));
          frame.outcome[m] = traffic_random.below(3);
        end else if (pair_sparse(lane, superframe) && traffic_random.below(5) == 0) begin
          frame.error[m]   = random_mask(1);
          frame.outcome[m] = traffic_random.below(2);
        end
      end
    end

    // one to three errors in every codeword, so each gives one head entry
    if (test_name == "lead" && lane == LONE_LANE && superframe > LEAD_NO_START) begin
      for (int m = 0; m < SF_CODEWORDS; m++) begin
        frame.error[m]   = random_mask(1 + traffic_random.below(3));
        frame.outcome[m] = traffic_random.below(3);
      end
    end
  endfunction

  task automatic generate_traffic();
    truth_data_t   data;
    truth_mask_t   mask;
    logic [63:0]   value;
    fea_lane_frame frame;
    stream = new();
    for (int superframe = 0; superframe < num_sf; superframe++) begin
      stream.begin_superframe();
      for (int word = 0; word < words_in(superframe); word++) begin
        for (int part = 0; part < 43; part++) begin
          value = traffic_random.next();
          if (part < 42) begin
            data[32 * part +: 32] = value[31:0];
          end else begin
            data[1359:1344] = value[15:0];
          end
        end
        mask = '0;
        for (int symbol = 0; symbol < TRUTH_SYMBOLS; symbol++) begin
          if (traffic_random.chance(flag_ppm)) begin
            mask[symbol] = 1'b1;
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (flags_quiet(lane, superframe, word)) begin
            for (int share = 0; share < SHARE_SYMBOLS; share++) begin
              mask[8 * share + lane] = 1'b0;
            end
          end
        end
        stream.add(data, mask);
      end
    end
    even_out_long_ends();
    plant_special_flags();
    frames = new[LANES * num_sf];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int superframe = 0; superframe < num_sf; superframe++) begin
        frame           = new(lane, superframe);
        frame.codewords = codewords_completed(words_in(superframe));
        frame.build_truth(stream);
        if (!kind_quiet(kind_of(lane, superframe))) begin
          add_noise(frame);
          apply_special(frame);
        end
        if (kind_of(lane, superframe + 1) == KIND_CUT || kind_of(lane, superframe + 1) == KIND_CLEAR
            || extra_words[superframe] != 0) begin
          frame.error[frame.codewords - 1][CODEWORD_BITS - 1] = 1'b0;
        end
        frame.pack();
        frames[slot_of(lane, superframe)] = frame;
      end
    end
  endtask

  // ==========================================================================
  // Expected results
  // ==========================================================================

  function automatic void plan_expectations();
    int            kind_now;
    bit            aligned;
    int            sf_number;
    fea_lane_frame frame;
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane] = new();
      board[lane]    = new(lane, drops_allowed);
      aligned        = 1'b0;
      sf_number      = 0;
      for (int superframe = 0; superframe < num_sf; superframe++) begin
        kind_now = kind_of(lane, superframe);
        frame    = frames[slot_of(lane, superframe)];

        // The first word of a superframe without truth_start is a 145th
        // word, so alignment ends there and the open run is not counted.
        if (start_dropped[superframe] && aligned) begin
          expected[lane].stop();
          aligned = 1'b0;
        end

        if (kind_now == KIND_SKIP) begin
          if (aligned) begin
            fatal($sformatf("bench plan: lane %0d stops comparing at superframe %0d without a cut", lane, superframe));
          end
        end else if (kind_now == KIND_CUT) begin
          if (expected[lane].open_run != 0) begin
            fatal($sformatf("bench plan: lane %0d has an open run into cut superframe %0d", lane, superframe));
          end
          expected[lane].compared_slack += SF_CODEWORDS;
          expected[lane].stop();
          aligned = 1'b0;
        end else begin
          if (!aligned) begin
            aligned   = 1'b1;
            sf_number = 0;
            expected[lane].align_count++;
          end else if (slip[slot_of(lane, superframe)] != 0 || (superframe > 0 && extra_words[superframe - 1] < 0)) begin
            sf_number = 0;
          end
          if (kind_now == KIND_CLEAR) begin
            expected[lane].clear();
            expected[lane].compared_slack = SF_CODEWORDS;
            expected[lane].compare_frame(frame, 1'b0);
          end else begin
            expected[lane].compare_frame(frame, 1'b1);
          end
          board[lane].add_frame(frame, sf_number);
          sf_number++;
        end

        // a 145th valid word ends alignment once the superframe is compared
        if (extra_words[superframe] > 0 && aligned) begin
          expected[lane].stop();
          aligned = 1'b0;
        end

        // an early truth_start realigns to the slipped start at once
        if (extra_words[superframe] < 0 && aligned) begin
          expected[lane].stop();
        end
        if (superframe == reset_superframe) begin
          expected[lane].clear();
          aligned = 1'b0;
        end
        if (clear_after[slot_of(lane, superframe)]) begin
          expected[lane].clear();
        end
      end
    end
  endfunction

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Words a lane has slipped by a superframe, each slip being extra non-idle
  // words ahead of a start word
  function automatic int slip_shift(int lane, int superframe);
    int total;
    total = 0;
    for (int index = 0; index <= superframe; index++) begin
      total += slip[slot_of(lane, index)];
    end
    return total;
  endfunction

  // A planned lead is the most that the lane reaches. Its superframes stay
  // whole, so when truth starts early the next start word comes later and
  // the lead shrinks. Only a pause in truth lets it grow back.
  task automatic schedule_superframe(int superframe, longint cycle);
    longint start;
    longint previous;
    longint truth_cycle;
    int     slot;
    sf_pin[superframe] = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      slot        = slot_of(lane, superframe);
      truth_cycle = lane_cycle_at(lane, core_time_fs(cycle));
      start       = truth_cycle - (lead_plan[slot] >= 0 ? lead_plan[slot] : lead[lane]) + slip_shift(lane, superframe);
      if (superframe > 0) begin
        previous = lane_start[slot_of(lane, superframe - 1)];
        if (previous >= 0 && lead_plan[slot] >= 0 && start < previous + SF_LANE_WORDS + slip[slot]) begin
          start = previous + SF_LANE_WORDS + slip[slot];
        end
        if (previous >= 0 && start < previous + SF_LANE_WORDS + slip[slot]) begin
          fatal($sformatf("bench: superframe %0d overlaps the previous one on lane %0d", superframe, lane));
        end
      end
      if (start <= lane_edge[lane] + 1) begin
        fatal($sformatf("bench: superframe %0d scheduled too late for lane %0d", superframe, lane));
      end
      lane_start[slot] = start;
      sf_lead[slot]    = int'(truth_cycle - start);
      if (lead_plan[slot] >= 0 && !lead_aligns(sf_lead[slot])) begin
        fatal($sformatf("bench: lead %0d of lane %0d in superframe %0d does not align", sf_lead[slot], lane, superframe));
      end
    end
  endtask

  task automatic schedule_run(int first, int count, longint cycle);
    longint next;
    next = cycle;
    for (int superframe = first; superframe < first + count; superframe++) begin
      schedule_superframe(superframe, next);
      next = next + span(superframe);
    end
  endtask

  task automatic wait_edge(longint cycle);
    wait (core_edge >= cycle);
  endtask

  task automatic wait_truth_done();
    wait (truth_sf >= num_sf);
    wait_edge(core_edge + 40);
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================

  task automatic command(input packet_t packet, output logic [31:0] data, output longint take);
    longint     wanted;
    logic [1:0] status;
    wanted             = cmd_taken + 1;
    cmd_request_packet = packet;
    cmd_request        = 1'b1;
    wait (cmd_taken >= wanted);
    take = cmd_take_edge;
    wait (responses >= wanted);
    status = last_response[33:32];
    data   = last_response[31:0];
    if (status !== packet_status(packet)) begin
      fail($sformatf("packet %h: status %0d, expected %0d", packet, status, packet_status(packet)));
    end
    if (status == RESPONSE_DONE && packet[63:60] == OPCODE_WRITE && data !== 32'h0) begin
      fail($sformatf("write %h returned data %h", packet, data));
    end
  endtask

  function automatic packet_t new_packet(logic [3:0] opcode, logic [3:0] target, logic [7:0] address, logic [31:0] data);
    logic [63:0] spare;
    spare = packet_random.next();
    return make_packet(opcode, target, address, data, spare[7:0], spare[15:8]);
  endfunction

  task automatic read_register(input logic [3:0] target, input logic [7:0] address, output logic [31:0] data);
    longint take;
    command(new_packet(OPCODE_READ, target, address, 32'h0), data, take);
  endtask

  task automatic write_register(input logic [3:0] target, input logic [7:0] address, input logic [31:0] value,
                                output longint take);
    logic [31:0] data;
    command(new_packet(OPCODE_WRITE, target, address, value), data, take);
  endtask

  task automatic expect_register(input logic [3:0] target, input logic [7:0] address,
                                 input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(target, address, data);
    if (data !== value) begin
      fail($sformatf("%s (target %0d, address %h) read %h, expected %h", name, target, address, data, value));
    end
  endtask

  // Low half, then high half from the snapshot
  task automatic read_counter(input logic [3:0] target, input logic [7:0] address, output counter_t value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(target, address, low);
    read_register(target, address + 8'd1, high);
    if (high[31:16] !== 16'h0) begin
      fail($sformatf("high half at target %0d address %h has bits 31..16 set: %h", target, address + 8'd1, high));
    end
    value = {high[15:0], low};
  endtask

  // ==========================================================================
  // Enables and their timing
  // ==========================================================================

  // Valid truth words presented in cycles from first up to, not including, last
  function automatic int valid_words(longint first, longint last);
    int     count;
    longint index;
    count = 0;
    for (int superframe = 0; superframe < num_sf; superframe++) begin
      if (sf_pin[superframe] < 0) begin
        continue;
      end
      for (longint cycle = sf_pin[superframe]; cycle < sf_pin[superframe] + span(superframe); cycle++) begin
        index = cycle - sf_pin[superframe];
        if (cycle < first || cycle >= last) begin
          continue;
        end
        if (gap_word[superframe] >= 0 && index >= gap_word[superframe]
            && index < gap_word[superframe] + gap_length[superframe]) begin
          continue;
        end
        count++;
      end
    end
    return count;
  endfunction

  // These checks fail the run when a scenario leaves the window in which the
  // comparison rules fix the outcome exactly. A start with fewer than 12 valid
  // truth words between the enable and its truth_start is never taken, because
  // the interleaver would still hold stale symbols.
  function automatic void check_enable_timing(int lane, longint take);
    longint take_fs;
    longint margin_fs;
    longint distance;
    int     fresh;
    take_fs = core_time_fs(take);
    if (lane_rst_n[lane] !== 1'b1) begin
      note($sformatf("lane %0d enabled at cycle %0d while in reset", lane, take));
      return;
    end
    for (int superframe = 0; superframe < num_sf; superframe++) begin
      if (sf_pin[superframe] < 0 || sf_pin[superframe] <= take) begin
        continue;
      end
      if (lead_never_aligns(sf_lead[slot_of(lane, superframe)])) begin
        continue;
      end
      distance = sf_pin[superframe] - take;
      fresh    = valid_words(take, sf_pin[superframe]);
      if (kind_compares(kind_of(lane, superframe))) begin
        margin_fs = lane_time_fs(lane, lane_start[slot_of(lane, superframe)]) - take_fs;
        note($sformatf("lane %0d enabled at cycle %0d, compared truth_start %0d cycles (%0d valid words) and its start word %0d lane cycles later",
                       lane, take, distance, fresh, margin_fs / LANE_PERIOD_FS));
        if (distance < 40 || fresh < 40 || margin_fs < 20 * LANE_PERIOD_FS) begin
          fatal($sformatf("bench timing: lane %0d enable at cycle %0d leaves superframe %0d outside the exact window",
                          lane, take, superframe));
        end
        return;
      end
      if (fresh >= 12 && distance >= 15 && lane_time_fs(lane, lane_start[slot_of(lane, superframe)]) > take_fs) begin
        fatal($sformatf("bench timing: lane %0d could take skipped superframe %0d", lane, superframe));
      end
    end
  endfunction

  function automatic void check_disable_timing(int lane, longint take);
    for (int superframe = 0; superframe < num_sf; superframe++) begin
      if (sf_pin[superframe] >= 0 && take >= sf_pin[superframe] && take < sf_pin[superframe] + span(superframe)) begin
        if (kind_of(lane, superframe) != KIND_CUT) begin
          fatal($sformatf("bench timing: lane %0d disabled in superframe %0d, which is not planned as cut", lane, superframe));
        end
        if (take < sf_pin[superframe] + 14 || take > sf_pin[superframe] + span(superframe) - 20) begin
          fatal($sformatf("bench timing: lane %0d disabled at cycle %0d, too near a superframe boundary", lane, take));
        end
        return;
      end
    end
  endfunction

  task automatic set_lane_enable(input logic [7:0] mask, input longint cycle);
    longint     take;
    logic [7:0] previous;
    previous = enable_mask;
    wait_edge(cycle - 1);
    write_register(TARGET_TOP, TOP_LANE_ENABLE, {24'h0, mask}, take);
    enable_mask = mask;
    note($sformatf("LANE_ENABLE %h taken at cycle %0d", mask, take));
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane] && !previous[lane]) begin
        check_enable_timing(lane, take);
      end
      if (!mask[lane] && previous[lane]) begin
        check_disable_timing(lane, take);
      end
    end
  endtask

  // A clear in mid-run is only exact once the lane's older entries are out
  task automatic clear_lane(input int lane, input longint latest);
    longint take;
    int     superframe;
    superframe = 0;
    while (superframe + 1 < num_sf && sf_pin[superframe + 1] >= 0 && sf_pin[superframe + 1] <= core_edge) begin
      superframe++;
    end
    while (board[lane].pending_before(superframe + 1) && core_edge < latest) begin
      @(posedge core_clk);
    end
    if (board[lane].pending_before(superframe + 1)) begin
      fatal($sformatf("bench timing: lane %0d entries still pending at its clear", lane));
    end
    write_register(4'(lane), LANE_CONTROL, 32'h1, take);
    board[lane].clear_tallies();
    if (kind_of(lane, superframe) == KIND_CLEAR
        && (take < sf_pin[superframe] + 40 || take > sf_pin[superframe] + span(superframe) - 20)) begin
      fatal($sformatf("bench timing: lane %0d clear at cycle %0d outside its quiet superframe", lane, take));
    end
    note($sformatf("CONTROL clear of lane %0d taken at cycle %0d", lane, take));
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  counter_t compared_read [LANES];
  bit       read_high_halves;

  task automatic check_idle_top();
    logic [31:0] data;
    expect_register(TARGET_TOP, TOP_ID, ID_VALUE, "ID");
    expect_register(TARGET_TOP, TOP_LANE_ENABLE, 32'h0, "LANE_ENABLE");
    read_register(TARGET_TOP, TOP_STATUS, data);
    if (data[8:0] !== 9'h0) begin
      fail($sformatf("top STATUS %h with every lane disabled and nothing held", data));
    end
  endtask

  task automatic check_lane_running(input int lane, input int align_count);
    logic [31:0] data;
    read_register(4'(lane), LANE_STATUS, data);
    if (data[2:0] !== 3'b111) begin
      fail($sformatf("lane %0d STATUS %h while aligned and enabled, expected bits 2..0 = 111", lane, data));
    end
    if (align_count >= 0) begin
      expect_register(4'(lane), LANE_ALIGN_COUNT, 32'(align_count), $sformatf("lane %0d ALIGN_COUNT", lane));
    end
  endtask

  // Every counter reads zero after a core reset or a clear, so low halves suffice
  task automatic check_counters_zero(input int lane, input string after);
    logic [31:0] data;
    counter_t    value;
    expect_register(4'(lane), LANE_ALIGN_COUNT, 32'h0, $sformatf("lane %0d ALIGN_COUNT %s", lane, after));
    read_counter(4'(lane), counter_address(CW_COMPARED), value);
    if (value !== '0) begin
      fail($sformatf("lane %0d CW_COMPARED reads %0d %s", lane, value, after));
    end
    for (int slot = CW_COMPARED + 1; slot < COUNTERS; slot++) begin
      read_register(4'(lane), counter_address(slot), data);
      if (data !== '0) begin
        fail($sformatf("lane %0d %s low half reads %0d %s", lane, counter_name(slot), data, after));
      end
    end
  endtask

  task automatic check_lane_zero(input int lane);
    logic [31:0] data;
    read_register(4'(lane), LANE_STATUS, data);
    if (data[2:0] !== 3'b100) begin
      fail($sformatf("lane %0d STATUS %h after core reset, expected bits 2..0 = 100", lane, data));
    end
    check_counters_zero(lane, "after core reset");
  endtask

  // The clear must open the gate of a disabled lane for itself
  task automatic clear_closed_lane(input int lane);
    logic [31:0] data;
    read_register(4'(lane), LANE_STATUS, data);
    if (data[2:0] !== 3'b100) begin
      fail($sformatf("lane %0d STATUS %h before its clear, expected disabled with its gate closed", lane, data));
    end
    clear_lane(lane, core_edge);
    check_counters_zero(lane, "after a clear with its gate closed");
  endtask

  // Gates close once disabled lanes are empty
  task automatic wait_gates_closed(input string when);
    logic [31:0] data;
    int          poll;
    poll = 0;
    data = 32'hFFFF_FFFF;
    while (poll < 40 && data[8:0] !== 9'h0) begin
      read_register(TARGET_TOP, TOP_STATUS, data);
      poll++;
    end
    if (data[8:0] !== 9'h0) begin
      fail($sformatf("top STATUS %h long %s", data, when));
    end
  endtask

  task automatic check_lane_final(input int lane);
    bit          never_aligned;
    logic [31:0] data;
    counter_t    value;
    counter_t    wanted;
    read_register(4'(lane), LANE_STATUS, data);
    if (data[2] !== lane_rst_n[lane]) begin
      fail($sformatf("lane %0d STATUS bit 2 is %b with lane_rst_n %b", lane, data[2], lane_rst_n[lane]));
    end
    never_aligned = 1'b1;
    for (int superframe = 0; superframe < num_sf; superframe++) begin
      if (kind_of(lane, superframe) != KIND_SKIP) begin
        never_aligned = 1'b0;
      end
    end
    if (never_aligned && data[0] !== 1'b0) begin
      fail($sformatf("lane %0d STATUS %h: aligned at the end although no superframe start was usable", lane, data));
    end
    expect_register(4'(lane), LANE_ALIGN_COUNT, 32'(expected[lane].align_count), $sformatf("lane %0d ALIGN_COUNT", lane));
    for (int slot = 0; slot < COUNTERS; slot++) begin
      if (read_high_halves) begin
        read_counter(4'(lane), counter_address(slot), value);
      end else begin
        read_register(4'(lane), counter_address(slot), data);
        value = {16'h0, data};
      end
      case (slot)
        CW_COMPARED : begin
          compared_read[lane] = value;
          if (value < expected[lane].value[slot] || value > expected[lane].value[slot] + 48'(expected[lane].compared_slack)) begin
            fail($sformatf("lane %0d CW_COMPARED %0d, expected %0d to %0d", lane, value,
                           expected[lane].value[slot], expected[lane].value[slot] + 48'(expected[lane].compared_slack)));
          end
        end
        ENTRY_DROPS  : wanted = 48'(board[lane].dropped);
        ENTRIES_SENT : wanted = 48'(board[lane].sent);
        default      : wanted = expected[lane].value[slot];
      endcase
      if (slot != CW_COMPARED && value !== wanted) begin
        fail($sformatf("lane %0d %s reads %0d, expected %0d", lane, counter_name(slot), value, wanted));
      end
    end
  endtask

  task automatic check_records_sent();
    counter_t value;
    read_counter(TARGET_TOP, TOP_RECORDS_SENT, value);
    if (value !== 48'(records_taken)) begin
      fail($sformatf("RECORDS_SENT reads %0d, %0d entry records were taken", value, records_taken));
    end
  endtask

  task automatic wait_drained();
    longint      limit;
    logic [31:0] data;
    int          busy;
    limit = core_edge + 4000;
    if (drops_allowed) begin
      while (core_edge < last_entry_edge + 400 && core_edge < limit) begin
        @(posedge core_clk);
      end
    end else begin
      busy = 1;
      while (busy > 0 && core_edge < limit) begin
        busy = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          busy += board[lane].pending_entries();
        end
        if (busy > 0) begin
          @(posedge core_clk);
        end
      end
    end
    for (int poll = 0; poll < 20; poll++) begin
      read_register(TARGET_TOP, TOP_STATUS, data);
      if (data[8] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("top STATUS %h: entries still held after the stream drained", data));
  endtask

  task automatic final_checks();
    string text;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!board[lane].finish(text)) begin
        fail(text);
      end
    end
    expect_register(TARGET_TOP, TOP_LANE_ENABLE, {24'h0, enable_mask}, "LANE_ENABLE");
    check_records_sent();
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_final(lane);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    longint offered;
    longint compared;
    int     classes [4];
    real    rate;
    logic [31:0] data;
    schedule_run(0, num_sf, FIRST_PIN);
    check_idle_top();
    set_lane_enable(8'hFF, pin(1) - 130);

    // mid-run state
    wait_edge(pin(5) + 30);
    for (int lane = 0; lane < LANES; lane++) begin
      check_lane_running(lane, 1);
    end
    read_register(TARGET_TOP, TOP_STATUS, data);
    if (data[7:0] !== 8'hFF) begin
      fail($sformatf("top STATUS %h with every lane enabled", data));
    end

    wait_truth_done();
    wait_drained();
    final_checks();

    // throughput from the lanes' own counts
    offered  = 0;
    compared = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      compared += longint'(compared_read[lane]);
      for (int superframe = 0; superframe < num_sf; superframe++) begin
        if (kind_of(lane, superframe) == KIND_COMPARE) begin
          offered += SF_CODEWORDS;
        end
      end
    end
    $display("FIGURE throughput_pct %0d", (100 * compared) / offered);
    note($sformatf("codewords compared %0d of %0d offered while aligned", compared, offered));

    // stimulus error rate and long runs
    for (int lane = 0; lane < LANES; lane++) begin
      rate = real'(expected[lane].value[BIT_ERRORS]) / (real'(expected[lane].value[CW_COMPARED]) * CODEWORD_BITS);
      note($sformatf("lane %0d: bit error rate %0.2e, %0d runs over %0d bits across a codeword boundary",
                     lane, rate, expected[lane].long_crossing, HIST_BINS));
      if (rate < 1.9e-3 || rate > 2.1e-3 || expected[lane].long_crossing == 0) begin
        fail($sformatf("bench: lane %0d stimulus is off its target error profile", lane));
      end
    end

    // the run must have driven every status code and produced every class
    for (int code = 0; code < 16; code++) begin
      if (!code_seen[code]) begin
        fail($sformatf("bench: status code %0d never driven in a compared superframe", code));
      end
    end
    classes = '{0, 0, 0, 0};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int failure = 0; failure < 4; failure++) begin
        classes[failure] += expected[lane].class_seen[failure];
      end
    end
    note($sformatf("entries by class: none %0d, miscorrection %0d, detected %0d, erasure miss %0d",
                   classes[0], classes[1], classes[2], classes[3]));
    for (int failure = 0; failure < 4; failure++) begin
      if (classes[failure] == 0) begin
        fail($sformatf("bench: failure class %0d never produced", failure));
      end
    end
  endtask

  // Every entry of a lane up to a superframe has left or was dropped, and
  // the lane's counters agree with the model and with what left on rec_*
  task automatic check_quiescent(input int superframe);
    string    text;
    counter_t sent;
    counter_t dropped;
    longint   produced;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!board[lane].settle_through(superframe, text)) begin
        fail(text);
      end
      read_counter(4'(lane), counter_address(ENTRIES_SENT), sent);
      read_counter(4'(lane), counter_address(ENTRY_DROPS), dropped);
      produced = board[lane].produced_through(superframe);
      note($sformatf("lane %0d through superframe %0d: %0d entries produced, ENTRIES_SENT %0d, ENTRY_DROPS %0d",
                     lane, superframe, produced, sent, dropped));
      if (sent !== 48'(board[lane].sent)) begin
        fail($sformatf("lane %0d ENTRIES_SENT reads %0d, %0d entries left on rec_*", lane, sent, board[lane].sent));
      end
      if (dropped !== 48'(board[lane].dropped)) begin
        fail($sformatf("lane %0d ENTRY_DROPS reads %0d, %0d entries are missing from rec_*",
                       lane, dropped, board[lane].dropped));
      end
      if (sent + dropped !== 48'(produced)) begin
        fail($sformatf("lane %0d ENTRIES_SENT + ENTRY_DROPS is %0d, the model produced %0d entries",
                       lane, sent + dropped, produced));
      end
    end
  endtask

  function automatic longint drops_between(int first, int last);
    longint total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total += board[lane].dropped_between(first, last);
    end
    return total;
  endfunction

  // Two long holds of rec_ready fill the log banks and the entry FIFOs, with
  // a quiescent point between them. Superframe 1 leaves while rec_ready is
  // high, and rec_ready toggles every cycle ahead of the second hold.
  task automatic run_backpressure();
    logic [31:0] data;
    counter_t    value;
    schedule_run(0, PART_SECOND, FIRST_PIN);
    ready_low_from.push_back(pin(2) + 10);
    ready_low_until.push_back(pin(6) + 100);
    ready_random_from  = pin(6) + 160;
    ready_random_until = pin(7) + 100;
    ready_random_ppm   = 500000;
    check_idle_top();
    set_lane_enable(8'hFF, pin(1) - 130);

    // lane 4 disabled with its FIFO held full, response delayed
    set_lane_enable(8'hEF, pin(6) + 30);
    if (response_edge < pin(6) + 100) begin
      fail($sformatf("response taken at cycle %0d while rec_ready was held low", response_edge));
    end
    set_lane_enable(8'hFF, pin(7) + 20);

    // first quiescent point
    wait (truth_sf >= PART_SECOND);
    wait_drained();
    check_quiescent(PART_SECOND - 1);

    // toggling, then the second hold with a lane read waiting behind it
    schedule_run(PART_SECOND, GRANT_FIRST - PART_SECOND, core_edge + 300);
    ready_toggle_from  = pin(PART_SECOND) - 40;
    ready_toggle_until = pin(PART_SECOND + 2) + 40;
    ready_low_from.push_back(ready_toggle_until);
    ready_low_until.push_back(pin(GRANT_FIRST - 1) + 100);
    wait_edge(pin(PART_SECOND + 1));
    read_counter(4'd0, counter_address(ENTRY_DROPS), value);
    note($sformatf("lane 0 ENTRY_DROPS %0d while rec_ready toggles", value));
    wait_edge(ready_toggle_until + 20);
    read_register(4'd2, LANE_STATUS, data);
    if (data[2:0] !== 3'b111) begin
      fail($sformatf("lane 2 STATUS %h read across the second hold", data));
    end

    wait (truth_sf >= GRANT_FIRST);
    wait_edge(core_edge + 40);
    wait_drained();
    check_quiescent(GRANT_FIRST - 1);
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("lane %0d: %0d entries received, %0d dropped", lane, board[lane].sent, board[lane].dropped));
    end

    // the holds must have reached the FIFO inputs
    if (drops_between(0, 1) != 0) begin
      fail($sformatf("%0d entries of superframe 1 dropped, all produced while rec_ready was high",
                     drops_between(0, 1)));
    end
    if (drops_between(2, 6) == 0 || drops_between(PART_SECOND + 2, GRANT_FIRST - 1) == 0) begin
      fail($sformatf("bench: the holds dropped %0d and %0d entries, both must drop some",
                     drops_between(2, 6), drops_between(PART_SECOND + 2, GRANT_FIRST - 1)));
    end

    // Every lane saturated, held and released, then lanes 3 to 5 alone. The
    // records judged are taken well inside each stretch, so that every lane
    // named offers two entries at every grant behind them.
    schedule_run(GRANT_FIRST, num_sf - GRANT_FIRST, core_edge + 300);
    ready_low_from.push_back(pin(GRANT_FIRST) + 40);
    ready_low_until.push_back(pin(GRANT_FIRST) + 100);
    grant_all_from    = pin(GRANT_FIRST) + 40;
    grant_all_until   = pin(GRANT_FIRST + 1) + 20;
    grant_three_from  = pin(GRANT_FIRST + 2) + 40;
    grant_three_until = pin(GRANT_FIRST + 2) + span(GRANT_FIRST + 2) + 20;
    wait_truth_done();
    wait_drained();
    check_quiescent(num_sf - 1);
    final_checks();
    note($sformatf("merge grant: %0d records judged with every lane offering, %0d of them one lane on from the last; %0d with lanes 3 to 5",
                   grant_judged[0], grant_steps, grant_judged[1]));
    if (grant_judged[0] < 50 || grant_judged[1] < 50) begin
      fail("bench: too few records judged for the merge grant order");
    end
    if (!board[4].dropped_in.exists(5)) begin
      fail("bench: lane 4 entry FIFO was not full before its disable");
    end
  endtask

  task automatic run_core_reset();
    longint      release_edge;
    longint      take;
    logic [31:0] data;
    counter_t    value;
    schedule_run(0, 6, FIRST_PIN);
    check_idle_top();
    set_lane_enable(8'hFF, pin(1) - 130);
    set_lane_enable(8'hFB, pin(3) + 40);

    // core reset in mid-traffic, and a packet in the first cycle after it
    core_reset_assert  = pin(4) + 50;
    core_reset_release = pin(4) + 58;
    release_edge       = core_reset_release;
    wait_edge(release_edge - 1);
    command(new_packet(OPCODE_READ, TARGET_TOP, TOP_LANE_ENABLE, 32'h0), data, take);
    note($sformatf("packet offered with the reset release taken at cycle %0d, %0d cycles later", take, take - release_edge));
    if (data !== 32'h0) begin
      fail($sformatf("LANE_ENABLE reads %h after core reset", data));
    end
    if (take > release_edge + 5) begin
      fail($sformatf("cmd_ready rose %0d cycles after the core reset ended", take - release_edge));
    end

    // Lane 0 comes back at once, while the truth of superframe 4 still runs,
    // so its word count restarts in mid-superframe and its first codewords
    // after the reset are those of superframe 5.
    set_lane_enable(8'h01, core_edge + 1);
    read_register(TARGET_TOP, TOP_STATUS, data);
    if (data[8:0] !== 9'h001) begin
      fail($sformatf("top STATUS %h after core reset with lane 0 enabled", data));
    end
    check_records_sent();

    // every other lane read while disabled
    for (int lane = 1; lane < LANES; lane++) begin
      check_lane_zero(lane);
    end

    // traffic resumes after a gap, then every lane comes back
    schedule_run(6, num_sf - 6, core_edge + 300);
    set_lane_enable(8'hFF, pin(7) - 130);
    read_register(4'd2, counter_address(CW_COMPARED), data);
    if (data !== 32'h0 && core_edge < pin(7)) begin
      fail($sformatf("lane 2 CW_COMPARED %h right after enabling", data));
    end
    read_register(4'd2, counter_address(BIT_ERRORS), data);
    if (data !== 32'h0 && core_edge < pin(7)) begin
      fail($sformatf("lane 2 BIT_ERRORS %h right after enabling", data));
    end
    read_register(4'd2, counter_address(HIST_SLOT), data);
    if (data !== 32'h0 && core_edge < pin(7)) begin
      fail($sformatf("lane 2 HIST[0] %h right after enabling", data));
    end

    wait_truth_done();
    wait_drained();
    final_checks();
  endtask

  task automatic stale_word_beat(input int lane, input int superframe, input int off, input int on,
                                 output longint beat_fs);
    longint     stale_edge;
    logic [7:0] mask;
    mask       = 8'hFF & ~(8'h01 << lane);
    stale_edge = (lane_time_fs(lane, lane_start[slot_of(lane, superframe)]) - CORE_FIRST_FS) / core_period_fs;
    note($sformatf("lane %0d superframe %0d start word %0d fs after core edge %0d", lane, superframe,
                   (lane_time_fs(lane, lane_start[slot_of(lane, superframe)]) - CORE_FIRST_FS) % core_period_fs, stale_edge));
    set_lane_enable(mask, stale_edge + off);
    if (cmd_take_edge != stale_edge + off) begin
      fatal($sformatf("bench timing: lane %0d disable taken at cycle %0d, planned %0d", lane, cmd_take_edge, stale_edge + off));
    end
    set_lane_enable(8'hFF, stale_edge + on);
    if (cmd_take_edge != stale_edge + on) begin
      fatal($sformatf("bench timing: lane %0d enable taken at cycle %0d, planned %0d", lane, cmd_take_edge, stale_edge + on));
    end
    beat_fs = lane_time_fs(lane, lane_cycle_at(lane, core_time_fs(cmd_take_edge)) + 1) - core_time_fs(cmd_take_edge);
    note($sformatf("lane %0d enable taken %0d fs ahead of the next lane edge", lane, beat_fs));
  endtask

  task automatic run_lane_reset();
    longint      beat_fs;
    longint      cycle;
    longint      assert_edge;
    longint      release_edge;
    logic [31:0] data;
    schedule_run(0, num_sf, FIRST_PIN);
    check_idle_top();

    // lane 7 is enabled while still in reset
    set_lane_enable(8'hFF, pin(1) - 130);
    read_register(4'd7, LANE_STATUS, data);
    if (data[2:1] !== 2'b01) begin
      fail($sformatf("lane 7 STATUS %h while enabled in reset, expected gate open and reset seen", data));
    end

    // lane 6 reset between a start word and its truth_start
    assert_edge = lane_cycle_at(6, core_time_fs(pin(3) - 60));
    lane_reset_assert[6]  = assert_edge;
    lane_reset_release[6] = assert_edge + 8;
    if (lane_start[slot_of(6, 3)] >= assert_edge) begin
      fatal("bench timing: lane 6 start word not ahead of its reset");
    end

    // lane 7 leaves reset ahead of superframe 4
    release_edge = lane_cycle_at(7, core_time_fs(pin(3) + 30));
    lane_reset_release[7] = release_edge;
    if (lane_start[slot_of(7, 4)] < release_edge + 10) begin
      fatal("bench timing: lane 7 start word too near its reset release");
    end

    // Lane 5 goes off when its superframe 3 start word is the last word that
    // its top port register takes, and back on in the one core cycle of the
    // clocks' beat where the top's and the partition's copies of the enable
    // change inside one lane cycle. A word left from before the gate closed
    // must still never reach the delay line, so superframe 3 is not compared.
    stale_word_beat(5, 3, STALE_OFF, STALE_ON, beat_fs);

    // lane 3 reset in mid-superframe, status read while held
    assert_edge  = lane_cycle_at(3, core_time_fs(pin(3) + 40));
    release_edge = assert_edge + 45;
    lane_reset_assert[3]  = assert_edge;
    lane_reset_release[3] = release_edge;
    if (lane_start[slot_of(3, 4)] < release_edge + 10) begin
      fatal("bench timing: lane 3 start word too near its reset release");
    end
    wait_edge(pin(3) + 46);
    read_register(4'd3, LANE_STATUS, data);
    if (core_time_fs(response_edge) < lane_time_fs(3, release_edge)) begin
      if (data[2] !== 1'b0) begin
        fail($sformatf("lane 3 STATUS %h while its reset is held", data));
      end
    end else begin
      note("lane 3 STATUS response came after the reset ended; bit 2 not judged");
    end
    wait_edge(pin(4) + 40);
    read_register(4'd3, LANE_STATUS, data);
    if (data[2:0] !== 3'b111) begin
      fail($sformatf("lane 3 STATUS %h after realigning", data));
    end
    read_register(4'd7, LANE_STATUS, data);
    if (data[2:0] !== 3'b111) begin
      fail($sformatf("lane 7 STATUS %h after its reset", data));
    end

    // The same case on lane 0. Its clock phase needs the disable one cycle
    // earlier for the start word to be the port register's last word, and
    // its lead of 32 words puts the enable in the beat. The beat is about
    // 46 ps wide, so a clock set-up that moves it fails the run.
    stale_word_beat(0, 6, STALE_OFF - 1, STALE_ON, beat_fs);
    if (beat_fs < BEAT_FS - 20000 || beat_fs > BEAT_FS + 20000) begin
      fatal($sformatf("bench timing: lane 0 enable %0d fs ahead of a lane edge, outside the beat", beat_fs));
    end

    wait_truth_done();
    wait_drained();
    final_checks();
  endtask

  task automatic run_enable_cycle();
    schedule_run(0, 8, FIRST_PIN);
    check_idle_top();
    set_lane_enable(8'hFF, pin(1) - 130);

    // pairs of lanes leave and come back in turn
    set_lane_enable(8'hFC, pin(2) + 20);
    clear_lane(0, pin(3) - 20);
    set_lane_enable(8'hF0, pin(3) + 20);
    set_lane_enable(8'hF3, pin(4) - 55);
    set_lane_enable(8'hC3, pin(4) + 20);
    set_lane_enable(8'hCF, pin(5) - 100);
    set_lane_enable(8'h0F, pin(5) + 20);
    set_lane_enable(8'h3F, pin(6) - 100);

    // every lane off with a few entries still in flight
    set_lane_enable(8'h00, pin(7) + 20);
    wait_gates_closed("after every lane was disabled");
    for (int lane = 0; lane < LANES; lane++) begin
      if (board[lane].pending_entries_before(8) != 0) begin
        fail($sformatf("lane %0d: %0d entries undelivered once every lane was disabled, next %s",
                       lane, board[lane].pending_entries_before(8), board[lane].expected_text()));
      end
    end

    // every lane cleared behind its closed gate
    for (int lane = 0; lane < LANES; lane++) begin
      clear_closed_lane(lane);
    end
    wait_gates_closed("after clearing every disabled lane");

    // all lanes back while truth is idle, so superframe 8 finds a stale
    // interleaver and only superframe 9 is compared
    schedule_run(8, num_sf - 8, core_edge + 300);
    set_lane_enable(8'hFF, pin(8) - 100);

    wait_truth_done();
    wait_drained();
    final_checks();
  endtask

  task automatic check_lead_status(input int superframe);
    logic [31:0] data;
    bit          aligned;
    for (int lane = 0; lane < LANES; lane++) begin
      aligned = kind_of(lane, superframe) == KIND_COMPARE;
      read_register(4'(lane), LANE_STATUS, data);
      if (data[2:0] !== {2'b11, aligned}) begin
        fail($sformatf("lane %0d with lead %0d: STATUS %h, expected aligned %b",
                       lane, sf_lead[slot_of(lane, superframe)], data, aligned));
      end
    end
  endtask

  // The leads turn by LEAD_TURN lanes after a truth pause, so that every lane
  // meets a lead beyond the delay line's reach. Superframe LEAD_NO_START
  // comes without its truth_start. After it only LONE_LANE produces entries,
  // one from every codeword, and none may be dropped.
  task automatic run_lead();
    int       first_lead [LANES];
    longint   alone;
    counter_t value;
    first_lead = lead;
    foreach (first_lead[lane]) begin
      if (!lead_aligns(first_lead[lane]) && !lead_never_aligns(first_lead[lane])) begin
        fatal($sformatf("bench plan: lead %0d of lane %0d is one that the clocks' phase decides", first_lead[lane], lane));
      end
    end
    if (kind_of(LONE_LANE, num_sf - 1) != KIND_COMPARE) begin
      fatal($sformatf("bench plan: lane %0d does not compare in the last superframe", LONE_LANE));
    end
    schedule_run(0, LEAD_SECOND, FIRST_PIN);
    for (int lane = 0; lane < LANES; lane++) begin
      lead[lane] = first_lead[(lane + LEAD_TURN) % LANES];
    end
    schedule_run(LEAD_SECOND, num_sf - LEAD_SECOND, pin(LEAD_SECOND - 1) + span(LEAD_SECOND - 1) + LEAD_PAUSE);
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("lane %0d leads its truth_start by %0d words, then by %0d", lane, first_lead[lane], lead[lane]));
    end
    check_idle_top();
    set_lane_enable(8'hFF, pin(1) - 130);
    wait_edge(pin(3) + 30);
    check_lead_status(3);
    wait_edge(pin(LEAD_NO_START - 1) + 30);
    check_lead_status(LEAD_NO_START - 1);
    wait_edge(pin(LEAD_NO_START) + 30);
    check_lead_status(LEAD_NO_START);
    wait_truth_done();
    wait_drained();

    // lone lane stretch
    alone = board[LONE_LANE].produced_through(num_sf - 1) - board[LONE_LANE].produced_through(LEAD_NO_START);
    read_counter(4'(LONE_LANE), counter_address(ENTRY_DROPS), value);
    note($sformatf("lane %0d alone: %0d entries produced after superframe %0d, ENTRY_DROPS %0d",
                   LONE_LANE, alone, LEAD_NO_START, value));
    if (alone != longint'(SF_CODEWORDS) * (num_sf - 1 - LEAD_NO_START)) begin
      fail($sformatf("bench: lane %0d produced %0d entries alone, not one for every codeword", LONE_LANE, alone));
    end
    if (value !== '0) begin
      fail($sformatf("lane %0d dropped %0d entries while alone with rec_ready high", LONE_LANE, value));
    end
    final_checks();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] count_before;
    longint      take;
    counter_t    value;

    // identification, enables and status at rest
    check_idle_top();
    write_register(TARGET_TOP, TOP_LANE_ENABLE, 32'h0000_00A5, take);
    expect_register(TARGET_TOP, TOP_LANE_ENABLE, 32'h0000_00A5, "LANE_ENABLE");
    write_register(TARGET_TOP, TOP_LANE_ENABLE, 32'h0, take);
    expect_register(TARGET_TOP, TOP_LANE_ENABLE, 32'h0, "LANE_ENABLE");
    write_register(TARGET_TOP, TOP_ID, 32'h0, take);
    expect_register(TARGET_TOP, TOP_ID, ID_VALUE, "ID after a write");
    write_register(TARGET_TOP, TOP_STATUS, 32'h1FF, take);
    read_register(TARGET_TOP, TOP_STATUS, data);
    if (data[8:0] !== 9'h0) begin
      fail($sformatf("top STATUS %h after a write to it", data));
    end

    // unknown targets and opcodes
    for (int target = 8; target <= 14; target++) begin
      command(new_packet(OPCODE_READ, 4'(target), 8'h00, 32'h0), data, take);
    end
    command(new_packet(4'd0, TARGET_TOP, TOP_ID, 32'h0), data, take);
    command(new_packet(4'd3, 4'd1, LANE_STATUS, 32'h0), data, take);
    command(new_packet(4'd15, TARGET_TOP, TOP_LANE_ENABLE, 32'hFF), data, take);
    expect_register(TARGET_TOP, TOP_LANE_ENABLE, 32'h0, "LANE_ENABLE after a write with a bad opcode");

    // unassigned and write-only addresses
    expect_register(TARGET_TOP, 8'h03, 32'h0, "top address 03");
    expect_register(TARGET_TOP, 8'h06, 32'h0, "top address 06");
    expect_register(4'd0, LANE_CONTROL, 32'h0, "lane 0 CONTROL");
    expect_register(4'd0, 8'h03, 32'h0, "lane 0 address 03");
    expect_register(4'd5, 8'h14, 32'h0, "lane 5 address 14");
    expect_register(4'd6, 8'(HIST_BASE + 2 * HIST_BINS), 32'h0, "lane 6 address past the histogram");
    write_register(4'd4, 8'h15, 32'hFFFF_FFFF, take);
    write_register(4'd2, counter_address(CW_COMPARED), 32'h1234_5678, take);
    write_register(4'd2, LANE_ALIGN_COUNT, 32'h55, take);

    schedule_run(0, num_sf, core_edge + 300);
    set_lane_enable(8'hFF, pin(1) - 130);

    // snapshot held across counting and a clear
    wait_edge(pin(3) + 40);
    read_register(4'd1, counter_address(CW_COMPARED), count_before);
    read_register(4'd2, counter_address(BIT_ERRORS), data);
    read_register(4'd2, counter_address(HIST_SLOT + 5) + 8'd1, data);
    if (data !== 32'h0) begin
      fail($sformatf("lane 2 high half after a low read of a small counter: %h", data));
    end
    clear_lane(1, pin(4) - 30);
    read_register(4'd1, counter_address(CW_COMPARED) + 8'd1, data);
    if (data !== 32'h0) begin
      fail($sformatf("lane 1 CW_COMPARED high half %h differs from the snapshot of its low read", data));
    end
    read_register(4'd1, counter_address(CW_COMPARED), data);
    if (data >= count_before) begin
      fail($sformatf("lane 1 CW_COMPARED %0d after a clear, %0d before it", data, count_before));
    end
    expect_register(4'd1, LANE_ALIGN_COUNT, 32'h0, "lane 1 ALIGN_COUNT after a clear");

    // top state in mid-run
    read_register(TARGET_TOP, TOP_STATUS, data);
    if (data[7:0] !== 8'hFF) begin
      fail($sformatf("top STATUS %h with every lane enabled", data));
    end
    read_counter(TARGET_TOP, TOP_RECORDS_SENT, value);
    if (value > 48'(records_taken)) begin
      fail($sformatf("RECORDS_SENT %0d ahead of the %0d records taken", value, records_taken));
    end

    // a read of CONTROL with bit 0 set in its data clears nothing
    read_register(4'd4, counter_address(CW_COMPARED), count_before);
    command(new_packet(OPCODE_READ, 4'd4, LANE_CONTROL, 32'hFFFF_FFFF), data, take);
    if (data !== 32'h0) begin
      fail($sformatf("lane 4 CONTROL read returned %h", data));
    end
    read_register(4'd4, counter_address(CW_COMPARED), data);
    if (data < count_before) begin
      fail($sformatf("lane 4 CW_COMPARED %0d after a read of CONTROL, %0d before it", data, count_before));
    end

    // Late in the long gap every lane holds over 128 unread words
    wait_edge(pin(6) + OVERRUN_GAP - 15);
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(4'(lane), LANE_STATUS, data);
      if (data[2:0] !== 3'b110) begin
        fail($sformatf("lane %0d STATUS %h after its delay line overran, expected bits 2..0 = 110", lane, data));
      end
    end

    wait_truth_done();
    wait_drained();
    final_checks();
  endtask

  // Every lane is held off by LANE_ENABLE while raw words, status and truth
  // run at full rate. The window carries no packet, so no record may leave.
  task automatic run_idle();
    logic [31:0] data;
    longint      take;
    schedule_run(0, num_sf, FIRST_PIN);
    write_register(TARGET_TOP, TOP_LANE_ENABLE, 32'h0, take);
    check_idle_top();
    if (core_edge >= IDLE_FROM || pin(num_sf - 1) + SF_TRUTH_WORDS < IDLE_FROM + IDLE_CYCLES) begin
      fatal("bench: idle window not inside the traffic");
    end

    // measured window
    wait_edge(IDLE_FROM);
    idle_window = 1'b1;
    $display("FIGURE idle_start_ns %0d", longint'(now_ns()));
    wait_edge(IDLE_FROM + IDLE_CYCLES);
    $display("FIGURE idle_end_ns %0d", longint'(now_ns()));
    idle_window = 1'b0;
    if (idle_offers != 0) begin
      fail($sformatf("rec_valid high in %0d cycles of the idle window", idle_offers));
    end

    // every gate still closed and nothing aligned
    read_register(TARGET_TOP, TOP_STATUS, data);
    if (data[8:0] !== 9'h0) begin
      fail($sformatf("top STATUS %h after the idle window", data));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_register(4'(lane), LANE_STATUS, data);
      if (data[2:0] !== 3'b100) begin
        fail($sformatf("lane %0d STATUS %h after the idle window, expected bits 2..0 = 100", lane, data));
      end
    end

    wait_truth_done();
    final_checks();
  endtask

  // ==========================================================================
  // Long superframes and the merge grant
  // ==========================================================================

  // A read of a lane's STATUS in the truth pause behind a superframe, taken
  // and answered inside the pause
  task automatic check_pause_status(input int superframe, input bit aligned);
    logic [31:0] data;
    longint      take;
    wait_edge(pin(superframe) + words_in(superframe) + 20);
    for (int lane = 0; lane < LANES; lane += 4) begin
      command(new_packet(OPCODE_READ, 4'(lane), LANE_STATUS, 32'h0), data, take);
      if (response_edge >= pin(superframe + 1)) begin
        fatal($sformatf("bench timing: STATUS read of lane %0d answered at cycle %0d, after the pause", lane, response_edge));
      end
      if (data[2:0] !== {2'b11, aligned}) begin
        fail($sformatf("lane %0d STATUS %h in the pause after %0d truth words, expected bits 2..0 = 11%b",
                       lane, data, words_in(superframe), aligned));
      end
    end
  endtask

  // Superframes of 145 to 147 valid truth words. Codewords 201 to 203 are
  // completed by words 142 and 143, while the lane is still aligned, so all
  // 204 are compared before the 145th word ends alignment. The next
  // truth_start realigns with superframe number 0. Lane 0 alone gives an
  // entry for every codeword, so none may be lost.
  task automatic run_long_superframe();
    schedule_run(0, num_sf, FIRST_PIN);
    check_idle_top();
    set_lane_enable(8'hFF, pin(1) - 130);
    check_pause_status(7, 1'b1);
    check_pause_status(8, 1'b0);
    wait_truth_done();
    wait_drained();
    final_checks();
    note($sformatf("lane 0: %0d entries received, ALIGN_COUNT %0d", board[0].sent, expected[0].align_count));
  endtask

  // Records taken while lanes 4 and 6, and later lanes 1, 4 and 6, offer
  // two entries in every cycle. Each must carry two entries from each of
  // the first two lanes in rotating order that offer two.
  task automatic run_pair_grant();
    schedule_run(0, num_sf, FIRST_PIN);
    pair_from[0]   = pin(1) + 100;
    pair_until[0]  = pin(PAIR_SECOND - 2) + SF_TRUTH_WORDS;
    pair_offers[0] = 8'b0101_0000;
    pair_from[1]   = pin(PAIR_SECOND) + 100;
    pair_until[1]  = pin(num_sf - 1) + SF_TRUTH_WORDS;
    pair_offers[1] = 8'b0101_0010;
    check_idle_top();
    set_lane_enable(8'hFF, pin(1) - 130);
    wait_truth_done();
    wait_drained();
    final_checks();

    pair_close();
    for (int window = 0; window < 2; window++) begin
      note($sformatf("merge grant: %0d records while lanes %s offer two entries, %0d break the service order",
                     pair_records[window], lanes_text(pair_offers[window]), pair_broken[window]));
      if (pair_records[window] < PAIR_RECORDS) begin
        fail($sformatf("bench: %0d records judged while lanes %s offer two entries, fewer than %0d",
                       pair_records[window], lanes_text(pair_offers[window]), PAIR_RECORDS));
      end
      if (pair_broken[window] != 0) begin
        fail($sformatf("merge grant: %0d of %0d records break the lane service order while lanes %s offer two entries, first %s",
                       pair_broken[window], pair_records[window], lanes_text(pair_offers[window]), pair_first[window]));
      end
    end
  endtask

  // ==========================================================================
  // Command channel runs
  // ==========================================================================

  function automatic logic [7:0] lane_fixed_address(logic [2:0] pick);
    case (pick)
      3'd0    : return LANE_CONTROL;
      3'd1    : return LANE_ALIGN_COUNT;
      3'd2    : return 8'h03;
      3'd3    : return 8'h04;
      default : return 8'h14;
    endcase
  endfunction

  // Reads of fixed values, writes, unknown targets and unknown opcodes
  function automatic packet_t burst_packet();
    logic [63:0] draw;
    logic [3:0]  opcode;
    draw   = packet_random.next();
    opcode = draw[19:16];
    if (opcode == OPCODE_WRITE || opcode == OPCODE_READ) begin
      opcode = opcode + 4'd2;
    end
    case (packet_random.below(9))
      0, 1    : return new_packet(OPCODE_WRITE, TARGET_TOP, TOP_LANE_ENABLE, {24'h0, draw[7:0]});
      2, 3    : return new_packet(OPCODE_READ, TARGET_TOP, TOP_LANE_ENABLE, draw[63:32]);
      4       : return new_packet(OPCODE_READ, TARGET_TOP, draw[12] ? TOP_ID : (draw[13] ? 8'h03 : 8'h06), draw[63:32]);
      5       : return new_packet(OPCODE_READ, {1'b0, draw[10:8]}, lane_fixed_address(draw[15:13]), draw[63:32]);
      6       : return new_packet(OPCODE_WRITE, {1'b0, draw[10:8]}, draw[12] ? LANE_CONTROL : 8'h15, 32'h1);
      7       : return new_packet(draw[11] ? OPCODE_READ : OPCODE_WRITE, 4'(8 + draw[23:20] % 7), draw[31:24], draw[63:32]);
      default : return new_packet(opcode, draw[23:20], draw[31:24], draw[63:32]);
    endcase
  endfunction

  task automatic wait_burst_done();
    while (burst_packets.size() != 0 || cmd_valid || rule_pending.size() != 0) begin
      @(posedge core_clk);
    end
    burst_active = 1'b0;
  endtask

  // With cmd_valid held high, each packet after the first must be taken in
  // the second cycle after the previous response
  task automatic run_burst(input int count, input string name);
    longint first;
    int     late;
    first        = core_edge;
    burst_follow = 1'b0;
    burst_gaps.delete();
    repeat (count) begin
      burst_packets.push_back(burst_packet());
    end
    burst_active = 1'b1;
    wait_burst_done();
    late = 0;
    foreach (burst_gaps[index]) begin
      if (burst_gaps[index] != 2) begin
        late++;
      end
    end
    note($sformatf("%s: %0d packets back to back in %0d cycles, %0d of %0d taken other than 2 cycles after the previous response",
                   name, count, core_edge - first, late, burst_gaps.size()));
    if (late != 0 || burst_gaps.size() != count - 1) begin
      fail($sformatf("%s: %0d packets not taken 2 cycles after the previous response, %0d gaps seen for %0d packets",
                     name, late, burst_gaps.size(), count));
    end
  endtask

  // A core reset after a packet's transfer, before its response is taken.
  // The next packet goes on the pins in the cycle after the transfer and is
  // held through the reset.
  task automatic reset_in_packet(input int delay, input bit hold_response, input bit lane_request = 1'b0,
                                 input int lane = 3);
    longint cleared;
    longint wanted;
    longint take;
    longint next_take;
    string  offered;
    cleared = rule_cleared;
    offered = hold_response ? " with its response offered" : "";
    wanted  = rule_transfers + 1;
    if (hold_response) begin
      ready_low_from.push_back(core_edge + 1);
      ready_low_until.push_back(core_edge + 1000);
    end
    burst_follow = 1'b0;
    if (lane_request) begin
      offered = {offered, $sformatf(" while its request to lane %0d was in flight", lane)};
      burst_packets.push_back(new_packet(OPCODE_READ, 4'(lane), LANE_ALIGN_COUNT, 32'h0));
    end else begin
      burst_packets.push_back(new_packet(OPCODE_WRITE, TARGET_TOP, TOP_LANE_ENABLE, 32'(8'h5A + 8'(delay))));
    end
    burst_packets.push_back(new_packet(OPCODE_READ, TARGET_TOP, TOP_LANE_ENABLE, 32'h0));
    burst_packets.push_back(new_packet(OPCODE_READ, TARGET_TOP, TOP_ID, 32'h0));
    burst_active = 1'b1;
    while (rule_transfers < wanted) begin
      @(posedge core_clk);
    end
    take = rule_transfer_edge;

    // the response waits on rec_* when the reset comes
    if (hold_response) begin
      while (rec_valid !== 1'b1 && core_edge < take + 200) begin
        @(posedge core_clk);
      end
      core_reset_assert = core_edge + 1 + delay;
    end else begin
      core_reset_assert = take + delay;
    end
    core_reset_release = core_reset_assert + 8;
    if (hold_response) begin
      ready_low_until[ready_low_until.size() - 1] = core_reset_release;
    end
    wait_edge(core_reset_release);
    if (rule_cleared != cleared + 1) begin
      fatal($sformatf("bench timing: packet taken at cycle %0d was answered before the core reset at cycle %0d",
                      take, core_reset_assert));
    end

    while (rule_transfers < wanted + 1) begin
      @(posedge core_clk);
    end
    next_take = rule_transfer_edge;
    wait_burst_done();
    note($sformatf("core reset %0d cycles after the transfer at cycle %0d%s, held packet taken %0d cycles after the reset ended",
                   core_reset_assert - take, take, offered,
                   next_take - core_reset_release));
  endtask

  task automatic packet_after_reset();
    longint      take;
    logic [31:0] data;
    write_register(TARGET_TOP, TOP_LANE_ENABLE, 32'h0000_00C3, take);
    core_reset_assert  = core_edge + 4;
    core_reset_release = core_reset_assert + 6;
    wait_edge(core_reset_release - 1);
    command(new_packet(OPCODE_READ, TARGET_TOP, TOP_LANE_ENABLE, 32'h0), data, take);
    if (cmd_offer_edge != core_reset_release) begin
      fatal($sformatf("bench timing: packet offered at cycle %0d, the core reset ended at cycle %0d",
                      cmd_offer_edge, core_reset_release));
    end
    note($sformatf("packet offered in the first cycle after the core reset taken %0d cycles later", take - core_reset_release));
    if (take > core_reset_release + RESET_READY_WAIT) begin
      fail($sformatf("packet offered at the end of the core reset taken at cycle %0d, %0d cycles late",
                     take, take - core_reset_release));
    end
  endtask

  task automatic run_commands();
    longint take;
    check_idle_top();

    // back to back, first with rec_ready high, then with it random
    run_burst(48, "rec_ready high");

    // idle, where cmd_ready must stay high
    wait_edge(core_edge + 100);

    ready_random_from  = core_edge;
    ready_random_until = core_edge + 100000;
    ready_random_ppm   = 500000;
    run_burst(48, "rec_ready random");
    ready_random_until = core_edge;

    // core resets with a packet in flight
    reset_in_packet(1, 1'b0);
    reset_in_packet(4, 1'b0);
    reset_in_packet(2, 1'b1);
    reset_in_packet(6, 1'b0, 1'b1);

    // A lane read's return is on the register bus in the cycle ahead of the
    // tenth edge after the packet's transfer (the lane samples the request
    // at the fourth). The reset falls in that cycle, and on lane 0 also one
    // cycle to either side of it. The return's register resets only at the
    // first edge of the reset, so it is still high there.
    reset_in_packet(10, 1'b0, 1'b1, 3);
    for (int delay = 9; delay <= 11; delay++) begin
      reset_in_packet(delay, 1'b0, 1'b1, 0);
    end

    packet_after_reset();
    run_burst(16, "after the core resets");

    write_register(TARGET_TOP, TOP_LANE_ENABLE, 32'h0, take);
    wait_gates_closed("after the last packet");
    check_idle_top();
    check_records_sent();

    // the rules sample after the driver's monitor, so let them catch up
    wait_edge(core_edge + 2);
    note($sformatf("%0d transfers, %0d responses, %0d packets cleared by core resets",
                   rule_transfers, rule_responses, rule_cleared));
    if (rule_cleared != 8 || rule_transfers != rule_responses + rule_cleared) begin
      fail($sformatf("%0d transfers against %0d responses and %0d packets in flight at the 8 resets",
                     rule_transfers, rule_responses, rule_cleared));
    end
  endtask

  // ==========================================================================
  // Scan clock in functional mode
  // ==========================================================================

  // scan_clk runs at 100 MHz from the start while test_mode and scan_en stay
  // low. No clock root may take it, so the traffic must compare as it does
  // with scan_clk held low.
  initial begin : scan_clock_functional
    wait (clocks_ready);
    if (test_name == "scan_clock") begin
      forever begin
        #5.0;
        scan_clk = !scan_clk;
      end
    end
  end

  task automatic run_scan_clock();
    schedule_run(0, num_sf, FIRST_PIN);
    check_idle_top();
    set_lane_enable(8'hFF, pin(1) - 130);
    wait_truth_done();
    wait_drained();
    final_checks();
  endtask

  // ==========================================================================
  // Run set-up
  // ==========================================================================

  task automatic configure();
    num_sf           = 10;
    reset_superframe = -1;
    drops_allowed    = 1'b0;
    error_bits       = 52;
    read_high_halves = test_name == "workload";
    flag_ppm         = 3906;
    watchdog_ns      = 40000.0;
    case (test_name)
      "workload"     : num_sf = 10;
      "backpressure" : num_sf = 16;
      "core_reset"   : num_sf = 10;
      "lane_reset"   : num_sf = 8;
      "enable_cycle" : num_sf = 10;
      "lead"         : num_sf = 11;
      "registers"    : num_sf = 8;
      "idle"         : num_sf = 19;
      "commands"     : num_sf = 1;
      "scan_clock"   : num_sf = 3;
      "long_superframe" : num_sf = 18;
      "pair_grant"   : num_sf = 8;
      default        : begin
        $display("Unknown run +test=%s", test_name);
        failures++;
        end_run();
      end
    endcase
    kind          = new[LANES * num_sf];
    clear_after   = new[LANES * num_sf];
    sf_pin        = new[num_sf];
    gap_word      = new[num_sf];
    gap_length    = new[num_sf];
    extra_words   = new[num_sf];
    start_dropped = new[num_sf];
    lane_start    = new[LANES * num_sf];
    slip          = new[LANES * num_sf];
    lead_plan     = new[LANES * num_sf];
    sf_lead       = new[LANES * num_sf];
    for (int index = 0; index < LANES * num_sf; index++) begin
      kind[index]        = KIND_SKIP;
      clear_after[index] = 1'b0;
      lane_start[index]  = -1;
      slip[index]        = 0;
      lead_plan[index]   = -1;
      sf_lead[index]     = -1;
    end
    for (int superframe = 0; superframe < num_sf; superframe++) begin
      sf_pin[superframe]        = -1;
      gap_word[superframe]      = -1;
      gap_length[superframe]    = 0;
      extra_words[superframe]   = 0;
      start_dropped[superframe] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lead[lane] = 40 + 6 * lane;
    end

    case (test_name)
      "workload" : begin
        for (int lane = 0; lane < LANES; lane++) begin
          lead[lane] = 30 + 8 * lane;
          set_kind(lane, 1, num_sf - 1, KIND_COMPARE);
        end
      end
      "backpressure" : begin
        drops_allowed = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          set_kind(lane, 1, num_sf - 1, KIND_COMPARE);
        end
        set_kind(4, 6, 6, KIND_CUT);
        set_kind(4, 7, 7, KIND_SKIP);
        for (int lane = 0; lane < LANES; lane++) begin
          if (!grant_heavy(lane)) begin
            set_kind(lane, GRANT_FIRST + 1, num_sf - 1, KIND_QUIET);
          end
        end
      end
      "core_reset" : begin
        reset_superframe = 4;
        for (int lane = 0; lane < LANES; lane++) begin
          lead[lane] = 36 + 7 * lane;
          set_kind(lane, 1, 3, KIND_COMPARE);
          set_kind(lane, 4, 4, KIND_RESET);
          set_kind(lane, 7, num_sf - 1, KIND_COMPARE);
        end
        set_kind(2, 3, 3, KIND_CUT);
        set_kind(2, 4, 4, KIND_SKIP);
        set_kind(0, 5, 6, KIND_COMPARE);
      end
      "lane_reset" : begin
        lead = '{32, 45, 50, 30, 60, 65, 90, 50};
        for (int lane = 0; lane < LANES; lane++) begin
          set_kind(lane, 1, num_sf - 1, KIND_COMPARE);
        end
        set_kind(3, 3, 3, KIND_CUT);
        set_kind(6, 2, 2, KIND_CUT);
        set_kind(6, 3, 3, KIND_SKIP);
        set_kind(7, 1, 3, KIND_SKIP);
        set_kind(5, 2, 2, KIND_CUT);
        set_kind(5, 3, 3, KIND_SKIP);
        set_kind(0, 5, 5, KIND_CUT);
        set_kind(0, 6, 6, KIND_SKIP);
      end
      "enable_cycle" : begin
        lead = '{24, 26, 60, 64, 50, 60, 40, 44};
        for (int lane = 0; lane < LANES; lane++) begin
          set_kind(lane, 1, 6, KIND_COMPARE);
          set_kind(lane, 7, 7, KIND_CUT);
          set_kind(lane, 9, 9, KIND_COMPARE);
        end
        for (int lane = 0; lane <= 1; lane++) begin
          set_kind(lane, 2, 2, KIND_CUT);
          set_kind(lane, 3, 3, KIND_SKIP);
        end
        set_kind(0, 4, 6, KIND_QUIET);
        set_kind(0, 9, 9, KIND_QUIET);
        clear_after[slot_of(0, 2)] = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          clear_after[slot_of(lane, 7)] = 1'b1;
        end
        for (int lane = 2; lane <= 3; lane++) begin
          set_kind(lane, 3, 3, KIND_CUT);
          set_kind(lane, 4, 4, KIND_SKIP);
        end
        for (int lane = 4; lane <= 5; lane++) begin
          set_kind(lane, 4, 4, KIND_CUT);
          set_kind(lane, 5, 5, KIND_SKIP);
        end
        for (int lane = 6; lane <= 7; lane++) begin
          set_kind(lane, 5, 5, KIND_CUT);
          set_kind(lane, 6, 7, KIND_SKIP);
        end
      end
      "lead" : begin
        lead = '{16, 100, 119, 12, 60, 132, 2, 0};
        start_dropped[LEAD_NO_START] = 1'b1;

        // lane 2 slips by ten words inside its second stretch
        slip[slot_of(2, LEAD_SECOND + 1)] = 10;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lead_aligns(lead[lane])) begin
            set_kind(lane, 1, LEAD_SECOND - 2, KIND_COMPARE);
            set_kind(lane, LEAD_SECOND - 1, LEAD_SECOND - 1, KIND_CUT);
          end
          if (lead_aligns(lead[(lane + LEAD_TURN) % LANES])) begin
            set_kind(lane, LEAD_SECOND, LEAD_NO_START - 1, KIND_COMPARE);
            set_kind(lane, LEAD_NO_START + 1, num_sf - 1, lane == LONE_LANE ? KIND_COMPARE : KIND_QUIET);
          end
        end
      end
      "registers" : begin
        for (int lane = 0; lane < LANES; lane++) begin
          lead[lane] = 35 + 6 * lane;
          set_kind(lane, 1, num_sf - 1, KIND_COMPARE);
        end
        set_kind(1, 3, 3, KIND_CLEAR);

        // truth_valid drops inside compared superframes and after the last
        // word of one, and the gap in superframe 6 is long enough for every
        // lane's raw stream to overrun its delay line
        gap_word   = '{-1, -1, 37, SF_TRUTH_WORDS, 1, 143, 1, -1};
        gap_length = '{0, 0, 9, BOUNDARY_GAP, 17, 3, OVERRUN_GAP, 0};
        for (int lane = 0; lane < LANES; lane++) begin
          set_kind(lane, 6, 6, KIND_CUT);
        end
      end
      "scan_clock" : begin
        for (int lane = 0; lane < LANES; lane++) begin
          set_kind(lane, 1, num_sf - 1, KIND_COMPARE);
        end
      end
      "long_superframe" : begin
        error_bits = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          lead[lane] = 20 + 10 * lane;
          set_kind(lane, 1, num_sf - 1, lane == 0 ? KIND_COMPARE : KIND_QUIET);
        end

        // one to three extra words back to back, then an idle cycle ahead
        // of the extra words and one behind them, then pauses behind 144
        // and 145 words
        extra_words = '{0, 0, 1, 2, 3, 2, 2, 0, 1, 0, 0, -80, 0, 0, -44, -20, -4, 0};
        gap_word    = '{-1, -1, -1, -1, -1, SF_TRUTH_WORDS, SF_TRUTH_WORDS + 2, SF_TRUTH_WORDS, SF_TRUTH_WORDS + 1,
                        SF_TRUTH_WORDS, -1, -1, SF_TRUTH_WORDS, SF_TRUTH_WORDS, 100, -1, -1, -1};
        gap_length  = '{0, 0, 0, 0, 0, 1, 1, LONG_PAUSE, LONG_PAUSE, RAISE_PAUSE, 0, 0, SHORT_PAUSE, RAISE_PAUSE,
                        SHORT_PAUSE, 0, 0, 0};

        // Truth starts early after 64, 100, 124 and 140 words, the second
        // time behind a short pause. The lanes keep whole superframes and
        // slip by one word pair, so each early start realigns to a new
        // start. The pauses behind superframes 9 and 13 let the leads grow
        // back to their plan.
        for (int lane = 0; lane < LANES; lane++) begin
          for (int superframe = 10; superframe < num_sf; superframe++) begin
            lead_plan[slot_of(lane, superframe)] = 96 + lane % 5;
            if (extra_words[superframe - 1] < 0) begin
              slip[slot_of(lane, superframe)] = 2;
            end
          end
        end
      end
      "pair_grant" : begin
        drops_allowed = 1'b1;
        error_bits    = 0;
        flag_ppm      = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          set_kind(lane, 1, num_sf - 1, KIND_COMPARE);
        end
      end
      default : ;
    endcase
  endtask

  task automatic reset_state();
    core_edge            = -1;
    core_rst_n           = 1'b0;
    truth_data           = '0;
    truth_mask           = '0;
    truth_valid          = 1'b0;
    truth_start          = 1'b0;
    rec_ready            = 1'b0;
    cmd_data             = '0;
    cmd_valid            = 1'b0;
    scan_en              = 1'b0;
    test_mode            = 1'b0;
    scan_in              = '0;
    truth_sf             = 0;
    core_reset_assert    = -1;
    core_reset_release   = 12;
    ready_low_from.delete();
    ready_low_until.delete();
    ready_toggle_from    = -1;
    ready_toggle_until   = -1;
    ready_random_from    = -1;
    ready_random_until   = -1;
    ready_random_ppm     = 1000000;
    cmd_request          = 1'b0;
    cmd_request_packet   = '0;
    cmd_drop             = 1'b0;
    cmd_offer_edge       = 0;
    cmd_take_edge        = 0;
    cmd_taken            = 0;
    outstanding          = 1'b0;
    outstanding_packet   = '0;
    ready_fault_reported = 1'b0;
    responses            = 0;
    last_response        = '0;
    response_edge        = 0;
    records_at_take      = 0;
    ready_after_take     = -1;
    offer_held           = 1'b0;
    held_record          = '0;
    records_taken        = 0;
    last_entry_edge      = 0;
    enable_mask          = 8'h00;
    idle_window          = 1'b0;
    idle_offers          = 0;
    grant_phase          = 0;
    grant_all_from       = -1;
    grant_all_until      = -1;
    grant_three_from     = -1;
    grant_three_until    = -1;
    grant_judged         = '{0, 0};
    grant_steps          = 0;
    pair_from            = '{-1, -1};
    pair_until           = '{-1, -1};
    pair_offers          = '{8'h00, 8'h00};
    pair_records         = '{0, 0};
    pair_broken          = '{0, 0};
    pair_first           = '{"", ""};
    pair_window          = -1;
    pair_last            = -1;
    for (int phase = 0; phase < LANES; phase++) begin
      pair_phase_broken[phase] = 0;
      pair_phase_first[phase]  = "";
    end
    monitor_on           = 1'b0;
    failures             = 0;
    for (int code = 0; code < 16; code++) begin
      code_seen[code] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first_fs[lane]      = 2050000 + 103000 * lane;
      lane_edge[lane]          = -1;
      lane_rst_n[lane]         = 1'b0;
      lane_raw[lane]           = '0;
      lane_status[lane]        = 4'd0;
      lane_sf[lane]            = 0;
      lane_reset_assert[lane]  = -1;
      lane_reset_release[lane] = 10;
      idle_pattern[lane]       = {6{32'h9E37_79B9 ^ 32'(lane)}};
      compared_read[lane]      = '0;
    end
    if (test_name == "lane_reset") begin
      lane_reset_release[7] = -1;
    end
  endtask

  initial begin : main
    running      = 1'b0;
    clocks_ready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8;
    end
    core_period_fs = longint'(core_period_ns * 1.0e6 + 0.5);
    traffic_random = new(seed);
    ready_random   = new(seed + 1000);
    packet_random  = new(seed + 2000);
    reset_state();
    configure();
    note($sformatf("run %s, seed %0d, core period %0.4f ns, lane period %0.4f ns",
                   test_name, seed, real'(core_period_fs) * 1.0e-6, real'(LANE_PERIOD_FS) * 1.0e-6));
    generate_traffic();
    plan_expectations();
    clocks_ready = 1'b1;
    running      = 1'b1;

    // reset has acted on every domain before any output is judged
    wait_edge(24);
    monitor_on = 1'b1;

    case (test_name)
      "workload"     : run_workload();
      "backpressure" : run_backpressure();
      "core_reset"   : run_core_reset();
      "lane_reset"   : run_lane_reset();
      "enable_cycle" : run_enable_cycle();
      "lead"         : run_lead();
      "registers"    : run_registers();
      "idle"         : run_idle();
      "commands"     : run_commands();
      "scan_clock"   : run_scan_clock();
      "long_superframe" : run_long_superframe();
      "pair_grant"   : run_pair_grant();
      default        : ;
    endcase
    end_run();
  end

endmodule
