// ============================================================================
// fea_lane_aligner.sv : warm-up, superframe alignment and pipeline control
// ============================================================================

module fea_lane_aligner (
  input  logic       clk,
  input  logic       reset,
  input  logic       lane_enable,
  input  logic       lane_running,

  input  logic       word_valid,
  input  logic       word_start,
  output logic [1:0] word_phase,
  output logic [3:0] gearbox_shift,

  input  logic       start_valid,
  input  logic [7:0] start_pointer,
  input  logic [7:0] write_pointer,
  output logic       crossing_accept,
  output logic       crossing_clear,

  input  logic       underflow,
  input  logic       overflow,
  output logic       read_restart,
  output logic       read_follow,
  output logic       read_handoff,
  output logic [7:0] read_handoff_words,
  output logic       read_halt,
  output logic [7:0] read_start,

  output logic [1:0] codeword_valid,
  output logic       codeword_start,
  output logic       codeword_first,
  output logic       codeword_last,
  output logic       compare_halt,

  output logic       aligned,
  output logic       align_event,
  output logic       pipeline_busy
);

  // Window on the words held behind the stored start when it is taken.
  // The count runs about two words below the lead at the top's pins, so
  // leads from about 15 to 116 words align.
  localparam logic [7:0] HELD_LEAST = 8'd12;
  localparam logic [7:0] HELD_MOST  = 8'd114;

  // A realignment hands the read side over only once a follow has moved it
  // to the current superframe, which takes at most three raw words.
  localparam logic [7:0] HANDOFF_LEAST = 8'd8;

  logic [1:0] run_count;
  logic       settled;
  logic [3:0] fresh_count;
  logic       warm;

  logic [3:0] last_phase;
  logic [3:0] last_frame;
  logic [3:0] current_phase;
  logic [3:0] current_frame;
  logic       frame_complete;
  logic [3:0] next_shift;
  logic       next_pair;
  logic       gearbox_pair;

  logic [7:0] frame_pointer;
  logic [7:0] held_words;
  logic       held_in_window;
  logic       start_ready;
  logic       start_arrival;
  logic       overrun;
  logic       stop;
  logic       fault;
  logic       accept;
  logic       follow;
  logic       restart;
  logic       handoff;
  logic       old_in_flight;
  logic [7:0] live_words;
  logic [1:0] live_remainder;
  logic       same_stream;
  logic       word_live;
  logic       flush;

  logic       packed_active;
  logic       packed_start;
  logic       packed_first;
  logic [1:0] payload_valid;
  logic       payload_start;
  logic       payload_first;
  logic [1:0] partial_valid;
  logic       partial_start;
  logic       partial_first;
  logic       payload_last;
  logic       partial_last;

  // ==========================================================================
  // Warm-up
  // ==========================================================================

  // The first three edges after enabling flush stale truth from this input
  // register and the two top stages, and the crossing's synchronizers, which
  // were stopped with the gate. Twelve fresh words then fill the history.
  always_ff @(posedge clk) begin
    if (reset || !lane_enable) begin
      run_count   <= 2'd0;
      fresh_count <= 4'd0;
    end else begin
      if (!settled) begin
        run_count <= run_count + 2'd1;
      end

      if (settled && word_valid && !warm) begin
        fresh_count <= fresh_count + 4'd1;
      end
    end
  end

  assign settled = run_count == 2'd3;
  assign warm    = fresh_count == 4'd12;

  assign crossing_accept = lane_enable && lane_running && settled;
  assign crossing_clear  = stop;

  // ==========================================================================
  // Word position
  // ==========================================================================

  assign current_phase = word_start ? 4'd0 : (last_phase == 4'd11 ? 4'd0 : last_phase + 4'd1);
  assign current_frame = word_start ? 4'd0 : (last_phase == 4'd11 ? last_frame + 4'd1 : last_frame);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_phase <= 4'd0;
      last_frame <= 4'd0;
    end else if (word_valid) begin
      last_phase <= current_phase;
      last_frame <= current_frame;
    end
  end

  assign word_phase     = current_phase[1:0];
  assign frame_complete = last_frame == 4'd11 && last_phase == 4'd11;

  // ==========================================================================
  // Gearbox shift
  // ==========================================================================

  // Word c of a frame starts with r = 5c mod 12 residue symbols. The shift
  // is registered with the packed word, because it steers 264 bits.
  always_comb begin
    case (current_phase)
      4'd0:    {next_shift, next_pair} = {4'd11, 1'b0};
      4'd1:    {next_shift, next_pair} = {4'd6,  1'b0};
      4'd2:    {next_shift, next_pair} = {4'd1,  1'b1};
      4'd3:    {next_shift, next_pair} = {4'd8,  1'b0};
      4'd4:    {next_shift, next_pair} = {4'd3,  1'b1};
      4'd5:    {next_shift, next_pair} = {4'd10, 1'b0};
      4'd6:    {next_shift, next_pair} = {4'd5,  1'b0};
      4'd7:    {next_shift, next_pair} = {4'd0,  1'b1};
      4'd8:    {next_shift, next_pair} = {4'd7,  1'b0};
      4'd9:    {next_shift, next_pair} = {4'd2,  1'b1};
      4'd10:   {next_shift, next_pair} = {4'd9,  1'b0};
      default: {next_shift, next_pair} = {4'd4,  1'b1};
    endcase
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      gearbox_shift <= next_shift;
      gearbox_pair  <= next_pair;
    end
  end

  // ==========================================================================
  // Start decision
  // ==========================================================================

  assign held_words     = write_pointer - start_pointer;
  assign held_in_window = held_words >= HELD_LEAST && held_words <= HELD_MOST;

  // A snapshot one cycle old, which the window's margins absorb. A start
  // that the crossing clears is never taken, because the same stop blocks it.
  always_ff @(posedge clk) begin
    start_ready <= start_valid && held_in_window;
    read_start  <= start_pointer;
  end

  assign start_arrival = word_valid && word_start;
  assign overrun       = word_valid && !word_start && frame_complete;
  assign stop          = !lane_enable || !lane_running;
  assign fault         = underflow || overflow;
  assign accept        = start_arrival && !stop && warm && start_ready;

  // A start after a whole superframe is read in turn, so the codewords still
  // in the pipeline are compared. Any other start flushes the read side.
  assign follow      = accept && aligned && frame_complete;
  assign restart     = accept && !follow;
  assign same_stream = follow && read_start == frame_pointer + 8'd136;
  assign word_live   = accept || (word_valid && aligned && !word_start && !overrun && !fault && !stop);

  // Any other start lets the codewords completed while aligned reach the
  // compare register. The read side ends the old stream after the raw words
  // that they need, and only a stop or a fault flushes the pipeline.
  assign old_in_flight = packed_active || payload_valid[0] || partial_valid[0];
  assign handoff       = restart && !fault && old_in_flight && live_words >= HANDOFF_LEAST;
  assign flush         = stop || fault || (restart && !handoff);

  assign read_restart       = restart && !handoff;
  assign read_follow        = follow;
  assign read_handoff       = handoff;
  assign read_handoff_words = live_words;
  assign read_halt          = stop || fault;
  assign compare_halt       = stop || fault;

  // raw words read by the codewords of the live words
  // Codeword 3q sits in word 2q, 3q+1 ends in word 2q+1 and 3q+2 fills it,
  // so a word grows the count by one or two codewords.
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      live_words     <= 8'd0;
      live_remainder <= 2'd0;
    end else if (accept) begin
      live_words     <= 8'd1;
      live_remainder <= 2'd1;
    end else if (word_live) begin
      case ({next_pair, live_remainder})
        3'b0_00: {live_words, live_remainder} <= {live_words + 8'd1, 2'd1};
        3'b0_01: {live_words, live_remainder} <= {live_words + 8'd1, 2'd2};
        3'b0_10: {live_words, live_remainder} <= {live_words,        2'd0};
        3'b1_00: {live_words, live_remainder} <= {live_words + 8'd2, 2'd2};
        3'b1_01: {live_words, live_remainder} <= {live_words + 8'd1, 2'd0};
        default: {live_words, live_remainder} <= {live_words + 8'd1, 2'd1};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      aligned <= 1'b0;
    end else if (accept) begin
      aligned <= 1'b1;
    end else if (start_arrival || overrun || fault) begin
      aligned <= 1'b0;
    end

    if (accept) begin
      frame_pointer <= read_start;
    end

    if (reset) begin
      align_event <= 1'b0;
    end else begin
      align_event <= accept && !aligned;
    end
  end

  // ==========================================================================
  // Pipeline valid bits
  // ==========================================================================

  always_ff @(posedge clk) begin
    packed_start   <= word_start;
    packed_first   <= !same_stream;
    payload_start  <= packed_start;
    payload_first  <= packed_first;
    partial_start  <= payload_start;
    partial_first  <= payload_first;
    codeword_start <= partial_start;
    codeword_first <= partial_first;

    if (reset) begin
      packed_active <= 1'b0;
    end else begin
      packed_active <= word_live;
    end

    if (reset || flush) begin
      payload_valid  <= 2'b00;
      partial_valid  <= 2'b00;
      codeword_valid <= 2'b00;
    end else begin
      payload_valid  <= {packed_active && gearbox_pair, packed_active};
      partial_valid  <= payload_valid;
      codeword_valid <= partial_valid;
    end

    // marks the stage of the youngest word of a stream handed over
    if (reset || flush) begin
      payload_last  <= 1'b0;
      partial_last  <= 1'b0;
      codeword_last <= 1'b0;
    end else begin
      payload_last  <= handoff && packed_active;
      partial_last  <= payload_last || (handoff && !packed_active && payload_valid[0]);
      codeword_last <= partial_last || (handoff && !packed_active && !payload_valid[0] && partial_valid[0]);
    end
  end

  assign pipeline_busy = packed_active || payload_valid[0] || partial_valid[0] || codeword_valid[0];

endmodule
