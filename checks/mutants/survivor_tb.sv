// ============================================================================
// survivor_tb.sv : alignment by lead and record packing at the top's pins
// ============================================================================

`timescale 1ns/1ps

module survivor_tb;

  import fea_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Clock timing and lead counting follow the sign-off bench.
  localparam longint CORE_PERIOD_FS = 800000;
  localparam longint LANE_PERIOD_FS = 846300;
  localparam longint CORE_FIRST_FS  = 2000000;
  localparam int     RUN_SF         = 7;
  localparam int     SAMPLE_AT      = 72;
  localparam int     ERROR_SF       = 3;
  localparam int     ERROR_CODEWORD = 50;
  localparam int     ERROR_WORD     = 33;
  localparam int     ERROR_BIT      = 64;

  longint lane_first_fs [LANES];
  bit     clocks_ready = 1'b0;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic                 core_clk = 1'b0;
  logic                 core_rst_n;
  logic [LANES-1:0]     lane_clk = '0;
  logic [LANES-1:0]     lane_rst_n;
  lane_word_t           lane_raw    [LANES];
  logic [3:0]           lane_status [LANES];
  truth_data_t          truth_data;
  truth_mask_t          truth_mask;
  logic                 truth_valid;
  logic                 truth_start;
  record_t              rec_data;
  logic                 rec_valid;
  logic                 rec_ready;
  packet_t              cmd_data;
  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [15:0]          scan_out;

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

  longint core_edge = 0;
  longint lane_edge [LANES];

  initial begin : core_clock
    #(real'(CORE_FIRST_FS) * 1.0e-6);
    forever begin
      core_clk  = 1'b1;
      core_edge = core_edge + 1;
      #(real'(CORE_PERIOD_FS / 2) * 1.0e-6);
      core_clk  = 1'b0;
      #(real'(CORE_PERIOD_FS - CORE_PERIOD_FS / 2) * 1.0e-6);
    end
  end

  function automatic longint core_time_fs(longint cycle);
    return CORE_FIRST_FS + cycle * CORE_PERIOD_FS;
  endfunction

  function automatic longint lane_cycle_at(int lane, longint time_fs);
    return (time_fs - lane_first_fs[lane]) / LANE_PERIOD_FS;
  endfunction

  // ==========================================================================
  // Lane and truth drivers
  // ==========================================================================

  // Words are zero, so truth and raw codewords match unless a bit is flipped.
  longint lane_start [LANES][RUN_SF];
  bit     flip       [LANES];
  longint truth_from;
  longint truth_until;

  function automatic void drive_lane(int lane, longint cycle);
    longint word_index;
    int     superframe;
    word_index = -1;
    superframe = -1;
    for (int sf = 0; sf < RUN_SF; sf++) begin
      if (lane_start[lane][sf] >= 0 && cycle >= lane_start[lane][sf]
          && cycle < lane_start[lane][sf] + SF_LANE_WORDS) begin
        word_index = cycle - lane_start[lane][sf];
        superframe = sf;
      end
    end
    lane_raw[lane] = '0;
    if (word_index < 0) begin
      lane_status[lane] = 4'd0;
    end else if (word_index % 2 == 0) begin
      lane_status[lane] = word_index == 0 ? 4'd2 : 4'd1;
    end else begin
      lane_status[lane] = 4'd7;
    end
    if (flip[lane] && superframe == ERROR_SF && word_index == ERROR_WORD) begin
      lane_raw[lane][ERROR_BIT] = 1'b1;
    end
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    initial begin : lane_clock
      lane_edge[k] = 0;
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
      drive_lane(k, lane_edge[k] + 1);
    end
  end

  always @(negedge core_clk) begin
    if (core_edge + 1 >= truth_from && core_edge + 1 < truth_until) begin
      truth_valid = 1'b1;
      truth_start = (core_edge + 1 - truth_from) % SF_TRUTH_WORDS == 0;
    end else begin
      truth_valid = 1'b0;
      truth_start = 1'b0;
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  int     records_seen;
  string  record_lines [$];
  longint slot_alone_edge = -1;

  // slot 1 valid without slot 0 at a partition's entry port
  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.entry_valid[lane] === 2'b10 && slot_alone_edge < 0 && core_rst_n === 1'b1) begin
        slot_alone_edge = core_edge;
        $display("lane %0d entry_valid 2'b10 at core cycle %0d", lane, core_edge);
      end
    end
  end

  always @(posedge core_clk) begin
    int     lanes [SLOTS];
    entry_t entries [SLOTS];
    string  problem;
    int     full;
    string  text;
    if (rec_valid === 1'b1 && rec_ready === 1'b1 && rec_data[255] === 1'b0) begin
      full = record_slots(rec_data, lanes, entries, problem);
      text = $sformatf("record %0d at core cycle %0d: %0d entries, lanes", records_seen, core_edge, full);
      for (int slot = 0; slot < full; slot++) begin
        text = {text, $sformatf(" %0d", lanes[slot])};
      end
      record_lines.push_back(text);
      records_seen++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic write_top(logic [7:0] address, logic [31:0] data);
    cmd_data  = make_packet(OPCODE_WRITE, TARGET_TOP, address, data, 8'h0, 8'h0);
    cmd_valid = 1'b1;
    do @(posedge core_clk); while (cmd_ready !== 1'b1);
    @(negedge core_clk);
    cmd_valid = 1'b0;
    do @(posedge core_clk); while (!(rec_valid === 1'b1 && rec_data[255] === 1'b1));
    @(negedge core_clk);
  endtask

  // One run from reset: every lane enabled, truth in every cycle from
  // truth_from, each lane's start word lead[lane] words ahead.
  task automatic run(int lead [LANES], output bit aligned [LANES][RUN_SF]);
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    truth_until = 0;
    foreach (lane_start[lane, sf]) begin
      lane_start[lane][sf] = -1;
    end
    wait_cycles(12);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    wait_cycles(8);
    write_top(TOP_LANE_ENABLE, 32'hFF);
    truth_from  = core_edge + 300;
    truth_until = truth_from + RUN_SF * SF_TRUTH_WORDS;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int sf = 0; sf < RUN_SF; sf++) begin
        lane_start[lane][sf] = lane_cycle_at(lane, core_time_fs(truth_from + sf * SF_TRUTH_WORDS)) - lead[lane];
      end
    end
    for (int sf = 0; sf < RUN_SF; sf++) begin
      wait (core_edge == truth_from + sf * SF_TRUTH_WORDS + SAMPLE_AT);
      aligned[0][sf] = dut.u_lane0.u_aligner.aligned;
      aligned[1][sf] = dut.u_lane1.u_aligner.aligned;
      aligned[2][sf] = dut.u_lane2.u_aligner.aligned;
      aligned[3][sf] = dut.u_lane3.u_aligner.aligned;
      aligned[4][sf] = dut.u_lane4.u_aligner.aligned;
      aligned[5][sf] = dut.u_lane5.u_aligner.aligned;
      aligned[6][sf] = dut.u_lane6.u_aligner.aligned;
      aligned[7][sf] = dut.u_lane7.u_aligner.aligned;
    end
    wait (core_edge == truth_until + 200);
  endtask

  // Alignment from the third superframe on, for each lead in turn
  task automatic lead_sweep(int first, int last);
    int  lead [LANES];
    bit  aligned [LANES][RUN_SF];
    int  taken [136];
    int  tried [136];
    int  next;
    next = first;
    while (next <= last) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lead[lane] = next + lane <= last ? next + lane : last;
      end
      run(lead, aligned);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int sf = 2; sf < RUN_SF; sf++) begin
          tried[lead[lane]]++;
          taken[lead[lane]] += aligned[lane][sf];
        end
      end
      next += LANES;
    end
    for (int value = first; value <= last; value++) begin
      $display("lead %3d: aligned in %0d of %0d superframes", value, taken[value], tried[value]);
    end
  endtask

  // One single-bit error in the same codeword of lanes 1 to 5
  task automatic record_packing();
    int lead [LANES];
    bit aligned [LANES][RUN_SF];
    lead = '{40, 40, 40, 40, 40, 40, 40, 40};
    flip = '{0, 1, 1, 1, 1, 1, 0, 0};
    records_seen = 0;
    record_lines.delete();
    run(lead, aligned);
    foreach (record_lines[index]) begin
      $display("%s", record_lines[index]);
    end
    $display("%0d entry records for 5 entries of codeword %0d", records_seen, ERROR_CODEWORD);
  endtask

  initial begin
    string check;
    int    first;
    int    last;
    int    shift_ps;
    if (!$value$plusargs("shift_ps=%d", shift_ps)) begin
      shift_ps = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first_fs[lane] = 2050000 + 103000 * lane + 1000 * shift_ps;
      lane_raw[lane]      = '0;
      lane_status[lane]   = 4'd0;
      flip[lane]          = 1'b0;
    end
    core_rst_n  = 1'b0;
    lane_rst_n  = '0;
    truth_data  = '0;
    truth_mask  = '0;
    truth_valid = 1'b0;
    truth_start = 1'b0;
    truth_from  = 0;
    truth_until = 0;
    rec_ready   = 1'b1;
    cmd_data    = '0;
    cmd_valid   = 1'b0;
    clocks_ready = 1'b1;
    if (!$value$plusargs("check=%s", check)) begin
      check = "lead";
    end
    if (!$value$plusargs("first=%d", first)) begin
      first = 0;
    end
    if (!$value$plusargs("last=%d", last)) begin
      last = 135;
    end
    if (check == "lead") begin
      lead_sweep(first, last);
    end else begin
      record_packing();
    end
    $finish;
  end

endmodule
