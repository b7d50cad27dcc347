// ============================================================================
// latency_tb.sv : truth pins to compare register, every lane
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  import fea_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF_NS  = 0.4;
  localparam real LANE_HALF_NS  = 0.42315;
  localparam int  STREAM_WORDS  = 2 * SF_TRUTH_WORDS + 24;
  localparam int  GAP_FROM      = SF_TRUTH_WORDS;
  localparam int  GAP_PPM       = 200000;
  localparam int  FIRST_MEASURED = 17;
  localparam int  LAST_MEASURED  = (SHARE_SYMBOLS * STREAM_WORDS) / 12 - 1;
  localparam int  LIMIT         = 12;
  localparam int  DESIGN        = 8;
  localparam int  SEARCH        = 6;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic           core_clk = 1'b0;
  logic           core_rst_n;
  logic [7:0]     lane_clk = '0;
  logic [7:0]     lane_rst_n;
  truth_data_t    truth_data;
  truth_mask_t    truth_mask;
  logic           truth_valid;
  logic           truth_start;
  record_t        rec_data;
  logic           rec_valid;
  logic           rec_ready;
  packet_t        cmd_data;
  logic           cmd_valid;
  logic           cmd_ready;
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(0.103 * lane);
      forever #(LANE_HALF_NS) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  int core_edge = 0;
  always @(posedge core_clk) core_edge <= core_edge + 1;

  // ==========================================================================
  // Compare registers
  // ==========================================================================

  // The raw side is held at zero, so that each compare register shows the
  // truth codeword itself. No raw word is sent and no lane aligns.
  codeword_t compare_slot0 [LANES];
  codeword_t compare_slot1 [LANES];

  assign compare_slot0[0] = dut.u_lane0.u_compare.cmp_error0;
  assign compare_slot1[0] = dut.u_lane0.u_compare.cmp_error1;
  assign compare_slot0[1] = dut.u_lane1.u_compare.cmp_error0;
  assign compare_slot1[1] = dut.u_lane1.u_compare.cmp_error1;
  assign compare_slot0[2] = dut.u_lane2.u_compare.cmp_error0;
  assign compare_slot1[2] = dut.u_lane2.u_compare.cmp_error1;
  assign compare_slot0[3] = dut.u_lane3.u_compare.cmp_error0;
  assign compare_slot1[3] = dut.u_lane3.u_compare.cmp_error1;
  assign compare_slot0[4] = dut.u_lane4.u_compare.cmp_error0;
  assign compare_slot1[4] = dut.u_lane4.u_compare.cmp_error1;
  assign compare_slot0[5] = dut.u_lane5.u_compare.cmp_error0;
  assign compare_slot1[5] = dut.u_lane5.u_compare.cmp_error1;
  assign compare_slot0[6] = dut.u_lane6.u_compare.cmp_error0;
  assign compare_slot1[6] = dut.u_lane6.u_compare.cmp_error1;
  assign compare_slot0[7] = dut.u_lane7.u_compare.cmp_error0;
  assign compare_slot1[7] = dut.u_lane7.u_compare.cmp_error1;

  initial begin
    force dut.u_lane0.u_compare.raw_codeword0 = '0;
    force dut.u_lane0.u_compare.raw_codeword1 = '0;
    force dut.u_lane1.u_compare.raw_codeword0 = '0;
    force dut.u_lane1.u_compare.raw_codeword1 = '0;
    force dut.u_lane2.u_compare.raw_codeword0 = '0;
    force dut.u_lane2.u_compare.raw_codeword1 = '0;
    force dut.u_lane3.u_compare.raw_codeword0 = '0;
    force dut.u_lane3.u_compare.raw_codeword1 = '0;
    force dut.u_lane4.u_compare.raw_codeword0 = '0;
    force dut.u_lane4.u_compare.raw_codeword1 = '0;
    force dut.u_lane5.u_compare.raw_codeword0 = '0;
    force dut.u_lane5.u_compare.raw_codeword1 = '0;
    force dut.u_lane6.u_compare.raw_codeword0 = '0;
    force dut.u_lane6.u_compare.raw_codeword1 = '0;
    force dut.u_lane7.u_compare.raw_codeword0 = '0;
    force dut.u_lane7.u_compare.raw_codeword1 = '0;
  end

  // ==========================================================================
  // Stimulus and expected codewords
  // ==========================================================================

  fea_random       draw;
  fea_truth_stream stream;
  codeword_t       expected [LANES][LAST_MEASURED + 1];
  longint          pin_edge [STREAM_WORDS];

  function automatic void make_stream();
    truth_data_t data;
    truth_mask_t mask;
    logic [63:0] value;
    payload_t    payload;
    bit          flag;
    stream = new();
    for (int word = 0; word < STREAM_WORDS; word++) begin
      for (int part = 0; part < 43; part++) begin
        value = draw.next();
        if (part < 42) begin
          data[32 * part +: 32] = value[31:0];
        end else begin
          data[1359:1344] = value[15:0];
        end
      end
      for (int part = 0; part < 3; part++) begin
        value = draw.next();
        mask[48 * part +: 48] = value[47:0];
      end

      // The gearbox pads an incomplete codeword with zero symbols, which
      // could match a codeword whose missing symbol is zero before it is
      // complete. No symbol of the stream is zero, to avoid that.
      for (int symbol = 0; symbol < TRUTH_SYMBOLS; symbol++) begin
        if (data[10 * symbol +: 10] == 10'd0) begin
          data[10 * symbol +: 10] = 10'd1;
        end
      end
      stream.add(data, mask);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int g = 0; g <= LAST_MEASURED; g++) begin
        for (int t = 0; t < 12; t++) begin
          payload[10 * t +: 10] = stream.interleaved_symbol(lane, 12 * g + t, flag);
        end
        expected[lane][g] = fea_hamming::encode(payload);
      end
    end
  endfunction

  // Word that holds interleaver output symbol 12g+11, the last of codeword g
  function automatic int last_word(int g);
    return (12 * g + 11) / SHARE_SYMBOLS;
  endfunction

  // ==========================================================================
  // Measurement
  // ==========================================================================

  longint seen_edge [LANES][LAST_MEASURED + 1];
  int     next_pending [LANES];
  bit     measuring = 1'b0;

  always @(negedge core_clk) begin
    if (measuring) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int g = next_pending[lane]; g <= LAST_MEASURED && g < next_pending[lane] + SEARCH; g++) begin
          if (seen_edge[lane][g] < 0
              && (compare_slot0[lane] === expected[lane][g] || compare_slot1[lane] === expected[lane][g])) begin
            seen_edge[lane][g] = core_edge;
          end
        end
        while (next_pending[lane] <= LAST_MEASURED && seen_edge[lane][next_pending[lane]] >= 0) begin
          next_pending[lane]++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic enable_lanes();
    cmd_data  = make_packet(OPCODE_WRITE, TARGET_TOP, TOP_LANE_ENABLE, 32'hFF, 8'h0, 8'h0);
    cmd_valid = 1'b1;
    do @(posedge core_clk); while (cmd_ready !== 1'b1);
    @(negedge core_clk);
    cmd_valid = 1'b0;
    do @(posedge core_clk); while (!(rec_valid === 1'b1 && rec_data[255] === 1'b1));
    @(negedge core_clk);
  endtask

  initial begin
    int     latency;
    int     longest;
    int     shortest;
    int     measured;
    int     missing;
    int     word;
    bit     gap;

    draw = new(7);
    make_stream();
    for (int lane = 0; lane < LANES; lane++) begin
      next_pending[lane] = FIRST_MEASURED;
      for (int g = 0; g <= LAST_MEASURED; g++) begin
        seen_edge[lane][g] = -1;
      end
    end

    core_rst_n  = 1'b0;
    lane_rst_n  = '0;
    truth_data  = '0;
    truth_mask  = '0;
    truth_valid = 1'b0;
    truth_start = 1'b0;
    rec_ready   = 1'b1;
    cmd_data    = '0;
    cmd_valid   = 1'b0;

    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
    repeat (8) @(negedge core_clk);
    enable_lanes();
    repeat (8) @(negedge core_clk);

    // the second superframe has idle cycles between its words
    measuring = 1'b1;
    word = 0;
    while (word < STREAM_WORDS) begin
      gap = word >= GAP_FROM && draw.chance(GAP_PPM);
      if (gap) begin
        truth_valid = 1'b0;
        truth_start = 1'b0;
        truth_data  = ~truth_data;
      end else begin
        truth_valid    = 1'b1;
        truth_start    = (word % SF_TRUTH_WORDS) == 0;
        truth_data     = stream.data[word];
        truth_mask     = stream.mask[word];
        pin_edge[word] = core_edge + 1;
        word++;
      end
      @(negedge core_clk);
    end
    truth_valid = 1'b0;
    truth_start = 1'b0;
    repeat (3 * LIMIT) @(negedge core_clk);

    longest  = 0;
    shortest = 1 << 30;
    measured = 0;
    missing  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int g = FIRST_MEASURED; g <= LAST_MEASURED; g++) begin
        if (seen_edge[lane][g] < 0) begin
          if (missing == 0) begin
            $display("lane %0d codeword %0d never reached the compare register", lane, g);
          end
          missing++;
          continue;
        end
        latency  = int'(seen_edge[lane][g] - pin_edge[last_word(g)]) + 1;
        longest  = latency > longest ? latency : longest;
        shortest = latency < shortest ? latency : shortest;
        measured++;
      end
    end

    $display("%0d codewords measured on %0d lanes, %0d to %0d cycles, design %0d", measured, LANES,
             shortest, longest, DESIGN);
    if (missing > 0) begin
      $display("FAIL latency: %0d codewords never reached the compare register", missing);
      $error("latency not measured");
    end else if (longest > LIMIT) begin
      $display("FAIL latency: truth pins to compare register %0d cycles beyond the interleaver, limit %0d",
               longest, LIMIT);
      $error("latency over its limit");
    end else begin
      $display("PASS latency: truth pins to compare register %0d cycles beyond the interleaver, limit %0d",
               longest, LIMIT);
    end
    $finish;
  end

endmodule
