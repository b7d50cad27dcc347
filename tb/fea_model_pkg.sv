// ============================================================================
// fea_model_pkg.sv : reference model and scoreboard of milarite-fea
// ============================================================================

package fea_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES          = 8;
  localparam int TRUTH_SYMBOLS  = 136;
  localparam int SHARE_SYMBOLS  = 17;
  localparam int SF_TRUTH_WORDS = 144;
  localparam int SF_SYMBOLS     = 2448;
  localparam int SF_CODEWORDS   = 204;
  localparam int SF_LANE_WORDS  = 136;
  localparam int CODEWORD_BITS  = 128;
  localparam int DATA_BITS      = 120;
  localparam int BRANCH_STEP    = 68;
  localparam int HIST_BINS      = 8;
  localparam int SLOTS          = 5;
  localparam int COUNTERS       = 8 + HIST_BINS;

  typedef logic [127:0]  codeword_t;
  typedef logic [119:0]  payload_t;
  typedef logic [47:0]   entry_t;
  typedef logic [255:0]  record_t;
  typedef logic [63:0]   packet_t;
  typedef logic [191:0]  lane_word_t;
  typedef logic [1359:0] truth_data_t;
  typedef logic [135:0]  truth_mask_t;
  typedef logic [47:0]   counter_t;

  // ==========================================================================
  // Outcomes, classes and superframe kinds
  // ==========================================================================

  localparam int OUTCOME_CLEAN         = 0;
  localparam int OUTCOME_CORRECTED     = 1;
  localparam int OUTCOME_UNCORRECTABLE = 2;

  localparam int CLASS_NONE          = 0;
  localparam int CLASS_MISCORRECTION = 1;
  localparam int CLASS_DETECTED      = 2;
  localparam int CLASS_ERASURE_MISS  = 3;

  // How one lane treats one superframe in a run. CUT and CLEAR frames are
  // generated without errors, outcomes or flags, because the cycle at which
  // comparison stops or the counters clear is left to the implementation.
  localparam int KIND_SKIP    = 0;
  localparam int KIND_COMPARE = 1;
  localparam int KIND_QUIET   = 2;
  localparam int KIND_CUT     = 3;
  localparam int KIND_CLEAR   = 4;
  localparam int KIND_RESET   = 5;

  function automatic bit kind_compares(int kind);
    return kind == KIND_COMPARE || kind == KIND_QUIET || kind == KIND_CLEAR || kind == KIND_RESET;
  endfunction

  function automatic bit kind_quiet(int kind);
    return kind == KIND_QUIET || kind == KIND_CUT || kind == KIND_CLEAR;
  endfunction

  // ==========================================================================
  // Packets, responses and registers
  // ==========================================================================

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ  = 4'd2;
  localparam logic [3:0] TARGET_TOP   = 4'd15;

  localparam logic [1:0] RESPONSE_DONE           = 2'd0;
  localparam logic [1:0] RESPONSE_UNKNOWN_TARGET = 2'd1;
  localparam logic [1:0] RESPONSE_UNKNOWN_OPCODE = 2'd2;

  localparam logic [7:0]  TOP_ID           = 8'h00;
  localparam logic [7:0]  TOP_LANE_ENABLE  = 8'h01;
  localparam logic [7:0]  TOP_STATUS       = 8'h02;
  localparam logic [7:0]  TOP_RECORDS_SENT = 8'h04;
  localparam logic [31:0] ID_VALUE         = 32'h4D46_4541;

  localparam logic [7:0] LANE_STATUS      = 8'h00;
  localparam logic [7:0] LANE_CONTROL     = 8'h01;
  localparam logic [7:0] LANE_ALIGN_COUNT = 8'h02;
  localparam logic [7:0] HIST_BASE        = 8'h20;

  // Counter slots in register order, the histogram bins after them
  localparam int CW_COMPARED       = 0;
  localparam int BIT_ERRORS        = 1;
  localparam int ERRORED_CW        = 2;
  localparam int MISCORRECTIONS    = 3;
  localparam int DETECTED_FAILURES = 4;
  localparam int ERASURE_MISSES    = 5;
  localparam int ENTRY_DROPS       = 6;
  localparam int ENTRIES_SENT      = 7;
  localparam int HIST_SLOT         = 8;

  function automatic logic [7:0] counter_address(int slot);
    if (slot < HIST_SLOT) begin
      return 8'(8'h04 + 2 * slot);
    end
    return 8'(HIST_BASE + 2 * (slot - HIST_SLOT));
  endfunction

  function automatic string counter_name(int slot);
    case (slot)
      CW_COMPARED       : return "CW_COMPARED";
      BIT_ERRORS        : return "BIT_ERRORS";
      ERRORED_CW        : return "ERRORED_CW";
      MISCORRECTIONS    : return "MISCORRECTIONS";
      DETECTED_FAILURES : return "DETECTED_FAILURES";
      ERASURE_MISSES    : return "ERASURE_MISSES";
      ENTRY_DROPS       : return "ENTRY_DROPS";
      ENTRIES_SENT      : return "ENTRIES_SENT";
      default           : return $sformatf("HIST[%0d]", slot - HIST_SLOT);
    endcase
  endfunction

  function automatic packet_t make_packet(logic [3:0] opcode,
                                          logic [3:0] target,
                                          logic [7:0] address,
                                          logic [31:0] data,
                                          logic [7:0] spare_high,
                                          logic [7:0] spare_low);
    return {opcode, target, spare_high, address, spare_low, data};
  endfunction

  function automatic record_t response_record(packet_t packet, logic [1:0] status, logic [31:0] data);
    record_t record;
    record          = '0;
    record[255]     = 1'b1;
    record[127:64]  = packet;
    record[33:32]   = status;
    record[31:0]    = data;
    return record;
  endfunction

  // Status the engine must give a packet
  function automatic logic [1:0] packet_status(packet_t packet);
    logic [3:0] opcode;
    logic [3:0] target;
    opcode = packet[63:60];
    target = packet[59:56];
    if (opcode != OPCODE_WRITE && opcode != OPCODE_READ) begin
      return RESPONSE_UNKNOWN_OPCODE;
    end
    if (target >= 4'd8 && target <= 4'd14) begin
      return RESPONSE_UNKNOWN_TARGET;
    end
    return RESPONSE_DONE;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // splitmix64, so that every tool draws the same stimulus from one seed
  class fea_random;
    local logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h5851_F42D_4C95_7F2D;
    endfunction

    function logic [63:0] next();
      logic [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:32] % 31'(limit));
    endfunction

    function bit chance(int parts_per_million);
      return below(1000000) < parts_per_million;
    endfunction

    // Uniform in (0, 1]
    function real uniform();
      logic [63:0] value;
      value = next();
      return (real'(value[63:11]) + 1.0) / 9007199254740992.0;
    endfunction
  endclass

  // ==========================================================================
  // Extended Hamming (128,120)
  // ==========================================================================

  class fea_hamming;
    static int        data_position [DATA_BITS];
    static codeword_t parity_cover  [7];
    static bit        built = 1'b0;

    static function void build();
      int data_bit;
      if (built) begin
        return;
      end
      data_bit = 0;
      for (int position = 3; position < CODEWORD_BITS; position++) begin
        if ((position & (position - 1)) != 0) begin
          data_position[data_bit] = position;
          data_bit++;
        end
      end
      for (int r = 0; r < 7; r++) begin
        parity_cover[r] = '0;
        for (int position = 1; position < CODEWORD_BITS; position++) begin
          if (((position >> r) & 1) == 1) begin
            parity_cover[r][position] = 1'b1;
          end
        end
      end
      built = 1'b1;
    endfunction

    static function codeword_t encode(payload_t payload);
      codeword_t word;
      build();
      word = '0;
      for (int d = 0; d < DATA_BITS; d++) begin
        word[data_position[d]] = payload[d];
      end
      for (int r = 0; r < 7; r++) begin
        word[1 << r] = ^(word & parity_cover[r]);
      end
      word[0] = ^word;
      return word;
    endfunction

    static function logic [6:0] syndrome(codeword_t word);
      logic [6:0] value;
      value = '0;
      for (int position = 1; position < CODEWORD_BITS; position++) begin
        if (word[position]) begin
          value = value ^ 7'(position);
        end
      end
      return value;
    endfunction

    static function payload_t payload_of(codeword_t word);
      payload_t payload;
      build();
      for (int d = 0; d < DATA_BITS; d++) begin
        payload[d] = word[data_position[d]];
      end
      return payload;
    endfunction
  endclass

  // ==========================================================================
  // Truth stream and lane shares
  // ==========================================================================

  // Valid truth words in the order presented. A superframe normally starts
  // at word 144*superframe, and later when an earlier one ran long.
  class fea_truth_stream;
    truth_data_t data [$];
    truth_mask_t mask [$];
    int          first [$];

    function void add(truth_data_t word_data, truth_mask_t word_mask);
      data.push_back(word_data);
      mask.push_back(word_mask);
    endfunction

    function void begin_superframe();
      first.push_back(data.size());
    endfunction

    function int first_word(int superframe);
      return superframe < first.size() ? first[superframe] : SF_TRUTH_WORDS * superframe;
    endfunction

    // Stream word that feeds interleaved symbol k of a superframe: share
    // symbol i of word c comes from 4*((c+i) mod 4) valid words earlier
    function int source_word(int superframe, int symbol, output int share);
      int word;
      word  = symbol / SHARE_SYMBOLS;
      share = symbol % SHARE_SYMBOLS;
      return first_word(superframe) + word - 4 * ((word + share) % 4);
    endfunction

    function logic [9:0] superframe_symbol(int lane, int superframe, int symbol, output bit flag);
      int word;
      int share;
      word = source_word(superframe, symbol, share);
      return lane_symbol(lane, longint'(SHARE_SYMBOLS) * word + share, flag);
    endfunction

    // Lane stream symbol n (counted from the first valid word), with its flag
    function logic [9:0] lane_symbol(int lane, longint n, output bit flag);
      longint word;
      int     share;
      int     symbol;
      if (n < 0) begin
        flag = 1'b0;
        return '0;
      end
      word   = n / SHARE_SYMBOLS;
      share  = int'(n % SHARE_SYMBOLS);
      symbol = 8 * share + lane;
      flag   = mask[word][symbol];
      return data[word][10 * symbol +: 10];
    endfunction

    // Interleaver output n is input n - 68*(n mod 4)
    function logic [9:0] interleaved_symbol(int lane, longint n, output bit flag);
      longint source;
      source = n - BRANCH_STEP * (n % 4);
      return lane_symbol(lane, source, flag);
    endfunction
  endclass

  // Branch delay, in truth words, of share symbol i of word c
  function automatic int branch_delay_words(int word, int share);
    return 4 * ((word + share) % 4);
  endfunction

  // Codewords completed by the first valid truth words of a superframe
  function automatic int codewords_completed(int words);
    return words >= SF_TRUTH_WORDS ? SF_CODEWORDS : SHARE_SYMBOLS * words / 12;
  endfunction

  // ==========================================================================
  // Entries and records
  // ==========================================================================

  function automatic int failure_class(int outcome, int flags);
    if (outcome == OUTCOME_UNCORRECTABLE) begin
      return CLASS_DETECTED;
    end
    if (outcome == OUTCOME_CORRECTED && flags > 0) begin
      return CLASS_MISCORRECTION;
    end
    if (outcome == OUTCOME_CLEAN && flags > 0) begin
      return CLASS_ERASURE_MISS;
    end
    return CLASS_NONE;
  endfunction

  function automatic entry_t head_entry(int failure, int sf_number, int index, codeword_t mask);
    entry_t entry;
    int     found;
    int     position [3];
    position = '{0, 0, 0};
    found    = 0;
    for (int bit_index = 0; bit_index < CODEWORD_BITS && found < 3; bit_index++) begin
      if (mask[bit_index]) begin
        position[found] = bit_index;
        found++;
      end
    end
    entry        = '0;
    entry[47]    = 1'b0;
    entry[46:45] = 2'(failure);
    entry[44:37] = 8'($countones(mask));
    entry[36:29] = 8'(sf_number % 256);
    entry[28:21] = 8'(index);
    entry[20:14] = 7'(position[0]);
    entry[13:7]  = 7'(position[1]);
    entry[6:0]   = 7'(position[2]);
    return entry;
  endfunction

  function automatic entry_t extension_entry(int part, codeword_t mask);
    entry_t entry;
    entry        = '0;
    entry[47]    = 1'b1;
    entry[46:45] = 2'(part);
    if (part < 2) begin
      entry[44:0] = mask[45 * part +: 45];
    end else begin
      entry[37:0] = mask[127:90];
    end
    return entry;
  endfunction

  function automatic string entry_text(entry_t entry);
    if (entry[47]) begin
      return $sformatf("ext part %0d mask %h", entry[46:45], entry[44:0]);
    end
    return $sformatf("head class %0d count %0d sf %0d cw %0d pos %0d,%0d,%0d",
                     entry[46:45], entry[44:37], entry[36:29], entry[28:21],
                     entry[20:14], entry[13:7], entry[6:0]);
  endfunction

  // Full slots of an entry record, or -1 and a reason for a malformed one
  function automatic int record_slots(record_t record,
                                      output int lane [SLOTS],
                                      output entry_t entry [SLOTS],
                                      output string problem);
    int  full;
    bit  empty_seen;
    full       = 0;
    empty_seen = 1'b0;
    problem    = "";
    for (int slot = 0; slot < SLOTS; slot++) begin
      lane[slot]  = int'(record[240 + 3 * slot +: 3]);
      entry[slot] = record[48 * slot +: 48];
      if (entry[slot] == '0) begin
        empty_seen = 1'b1;
        if (lane[slot] != 0) begin
          problem = $sformatf("slot %0d is empty but carries lane %0d", slot, lane[slot]);
          return -1;
        end
      end else begin
        if (empty_seen) begin
          problem = $sformatf("slot %0d is full after an empty slot", slot);
          return -1;
        end
        full++;
      end
    end
    if (full == 0) begin
      problem = "entry record without entries";
      return -1;
    end
    return full;
  endfunction

  // ==========================================================================
  // Lane service order
  // ==========================================================================

  // Judges the lanes of one record, taken in a cycle with the given lead
  // lane, against interface 5.7. The lanes of offer_two are known to offer
  // two entries. A lane with two entries in the record offered two as well,
  // and any other lane may have offered two unseen, so the two lanes that
  // send pairs must lead the rotating order among these two groups. A lane
  // that offers two never fills the record as a single. Returns "" when the
  // record keeps the order.
  function automatic string grant_problem(int lead, logic [LANES-1:0] offer_two, int count [LANES]);
    int pairs [$];
    int first [$];
    int lane;
    for (int step = 0; step < LANES; step++) begin
      lane = (lead + step) % LANES;
      if (count[lane] > 2) begin
        return $sformatf("lane %0d sends %0d entries", lane, count[lane]);
      end
      if (count[lane] == 1 && offer_two[lane]) begin
        return $sformatf("lane %0d offers two entries and sends one", lane);
      end
      if (count[lane] == 2) begin
        pairs.push_back(lane);
      end
      if ((count[lane] == 2 || offer_two[lane]) && first.size() < 2) begin
        first.push_back(lane);
      end
    end
    if (pairs.size() == 0) begin
      return "no lane sends two entries";
    end
    if (pairs.size() == 1) begin
      return $sformatf("only lane %0d sends two entries", pairs[0]);
    end
    if (pairs.size() != 2) begin
      return $sformatf("%0d lanes send two entries", pairs.size());
    end
    if (pairs[0] != first[0] || pairs[1] != first[1]) begin
      return $sformatf("lanes %0d and %0d send two entries where lanes %0d and %0d lead the order from lane %0d",
                       pairs[0], pairs[1], first[0], first[1], lead);
    end
    return "";
  endfunction

  // ==========================================================================
  // One superframe of one lane
  // ==========================================================================

  class fea_lane_frame;
    int         lane;
    int         superframe;
    int         codewords;
    codeword_t  truth   [SF_CODEWORDS];
    codeword_t  error   [SF_CODEWORDS];
    int         outcome [SF_CODEWORDS];
    int         flags   [SF_CODEWORDS];
    lane_word_t word    [SF_LANE_WORDS];
    logic [3:0] status  [SF_LANE_WORDS];

    function new(int lane_number, int superframe_index);
      lane       = lane_number;
      superframe = superframe_index;
      codewords  = SF_CODEWORDS;
      for (int m = 0; m < SF_CODEWORDS; m++) begin
        error[m]   = '0;
        outcome[m] = OUTCOME_CLEAN;
        flags[m]   = 0;
      end
    endfunction

    // Truth codewords from the interleaved lane stream
    function void build_truth(fea_truth_stream stream);
      payload_t payload;
      logic [9:0] symbol;
      bit flag;
      for (int m = 0; m < SF_CODEWORDS; m++) begin
        flags[m] = 0;
        for (int t = 0; t < 12; t++) begin
          symbol = stream.superframe_symbol(lane, superframe, 12 * m + t, flag);
          payload[10 * t +: 10] = symbol;
          flags[m] += int'(flag);
        end
        truth[m] = fea_hamming::encode(payload);
      end
    endfunction

    function codeword_t raw(int m);
      return truth[m] ^ error[m];
    endfunction

    // Word pairs A and B carry codewords 3q, 3q+1 and 3q+2
    function void pack();
      codeword_t first;
      codeword_t middle;
      codeword_t last;
      for (int q = 0; q < SF_LANE_WORDS / 2; q++) begin
        first  = raw(3 * q);
        middle = raw(3 * q + 1);
        last   = raw(3 * q + 2);
        word[2 * q]       = {middle[63:0], first};
        word[2 * q + 1]   = {last, middle[127:64]};
        status[2 * q]     = 4'(1 + 2 * outcome[3 * q] + (q == 0 ? 1 : 0));
        status[2 * q + 1] = 4'(7 + 3 * outcome[3 * q + 1] + outcome[3 * q + 2]);
      end
    endfunction

    function int error_count(int m);
      return $countones(error[m]);
    endfunction

    function int class_of(int m);
      return failure_class(outcome[m], flags[m]);
    endfunction

    // Head and extension entries of codeword m
    function void entries_of(int m, int sf_number, ref entry_t list [$]);
      int count;
      int failure;
      count   = error_count(m);
      failure = class_of(m);
      if (count == 0 && failure == CLASS_NONE) begin
        return;
      end
      list.push_back(head_entry(failure, sf_number, m, error[m]));
      if (count > 3) begin
        for (int part = 0; part < 3; part++) begin
          list.push_back(extension_entry(part, error[m]));
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Lane registers as the model expects them
  // ==========================================================================

  class fea_lane_expect;
    counter_t value [COUNTERS];
    longint   compared_slack;
    int       align_count;
    int       open_run;
    bit       run_crossed;
    int       class_seen [4];
    int       long_crossing;

    function new();
      clear();
      for (int c = 0; c < 4; c++) begin
        class_seen[c] = 0;
      end
      long_crossing = 0;
    endfunction

    function void clear();
      for (int slot = 0; slot < COUNTERS; slot++) begin
        value[slot] = '0;
      end
      compared_slack = 0;
      align_count    = 0;
      open_run       = 0;
      run_crossed    = 1'b0;
    endfunction

    // A run still open when comparison stops is never counted
    function void stop();
      open_run    = 0;
      run_crossed = 1'b0;
    endfunction

    function void add_bits(codeword_t mask);
      if (mask[0] && open_run > 0) begin
        run_crossed = 1'b1;
      end
      for (int bit_index = 0; bit_index < CODEWORD_BITS; bit_index++) begin
        if (mask[bit_index]) begin
          open_run++;
        end else if (open_run > 0) begin
          value[HIST_SLOT + (open_run < HIST_BINS ? open_run : HIST_BINS) - 1] += 1;
          if (run_crossed && open_run > HIST_BINS) begin
            long_crossing++;
          end
          open_run    = 0;
          run_crossed = 1'b0;
        end
      end
    endfunction

    function void compare_frame(fea_lane_frame frame, bit counted);
      int count;
      int failure;
      for (int m = 0; m < frame.codewords; m++) begin
        count   = frame.error_count(m);
        failure = frame.class_of(m);
        if (counted) begin
          value[CW_COMPARED] += 1;
        end
        value[BIT_ERRORS] += 48'(count);
        if (count > 0) begin
          value[ERRORED_CW] += 1;
        end
        case (failure)
          CLASS_MISCORRECTION : value[MISCORRECTIONS]    += 1;
          CLASS_DETECTED      : value[DETECTED_FAILURES] += 1;
          CLASS_ERASURE_MISS  : value[ERASURE_MISSES]    += 1;
          default             : ;
        endcase
        if (count > 0 || failure != CLASS_NONE) begin
          class_seen[failure]++;
        end
        add_bits(frame.error[m]);
      end
    endfunction
  endclass

  // ==========================================================================
  // Entry scoreboard of one lane
  // ==========================================================================

  class fea_entry_group;
    int     superframe;
    int     index;
    entry_t entry [$];
  endclass

  class fea_lane_scoreboard;
    int             lane;
    bit             allow_drops;
    fea_entry_group pending [$];
    int             matched;
    longint         sent;
    longint         dropped;
    longint         produced;
    longint         received_total;
    longint         dropped_in [int];
    longint         planned_in [int];
    int             flushed_through;
    string          problem;

    function new(int lane_number, bit drops_allowed);
      lane            = lane_number;
      allow_drops     = drops_allowed;
      matched         = 0;
      sent            = 0;
      dropped         = 0;
      produced        = 0;
      received_total  = 0;
      flushed_through = -1;
      problem         = "";
    endfunction

    function void add_frame(fea_lane_frame frame, int sf_number);
      fea_entry_group group;
      entry_t list [$];
      for (int m = 0; m < frame.codewords; m++) begin
        list.delete();
        frame.entries_of(m, sf_number, list);
        if (list.size() > 0) begin
          if (!planned_in.exists(frame.superframe)) begin
            planned_in[frame.superframe] = 0;
          end
          planned_in[frame.superframe] += list.size();
          group            = new();
          group.superframe = frame.superframe;
          group.index      = m;
          group.entry      = list;
          pending.push_back(group);
        end
      end
    endfunction

    function int pending_entries();
      int total;
      total = 0;
      foreach (pending[g]) begin
        total += pending[g].entry.size();
      end
      return total - matched;
    endfunction

    function int pending_entries_before(int superframe);
      int total;
      total = 0;
      foreach (pending[g]) begin
        if (pending[g].superframe < superframe) begin
          total += pending[g].entry.size();
        end
      end
      return total - (pending.size() > 0 && pending[0].superframe < superframe ? matched : 0);
    endfunction

    function bit pending_before(int superframe);
      return pending.size() > 0 && pending[0].superframe < superframe;
    endfunction

    function string expected_text();
      if (pending.size() == 0) begin
        return "nothing";
      end
      return $sformatf("superframe %0d cw %0d: %s", pending[0].superframe, pending[0].index,
                       entry_text(pending[0].entry[matched]));
    endfunction

    // Entries of superframes up to a core reset are lost
    function void flush_through(int superframe);
      while (pending.size() > 0 && pending[0].superframe <= superframe) begin
        void'(pending.pop_front());
      end
      matched         = 0;
      flushed_through = superframe;
      clear_tallies();
    endfunction

    // Entries the model produces after the last core reset, up to a superframe
    function longint produced_through(int superframe);
      longint total;
      total = 0;
      foreach (planned_in[index]) begin
        if (index > flushed_through && index <= superframe) begin
          total += planned_in[index];
        end
      end
      return total;
    endfunction

    // At a quiescent point every entry up to a superframe has either left or
    // was dropped, and dropped ones go in whole codewords
    function bit settle_through(int superframe, output string text);
      text = "";
      if (matched != 0 && pending[0].superframe <= superframe) begin
        text = $sformatf("lane %0d: codeword split, %s never arrived", lane, expected_text());
        return 1'b0;
      end
      while (pending.size() > 0 && pending[0].superframe <= superframe) begin
        drop_group();
      end
      return 1'b1;
    endfunction

    function longint dropped_between(int first, int last);
      longint total;
      total = 0;
      foreach (dropped_in[index]) begin
        if (index >= first && index <= last) begin
          total += dropped_in[index];
        end
      end
      return total;
    endfunction

    function void clear_tallies();
      sent     = 0;
      dropped  = 0;
      produced = 0;
    endfunction

    function void drop_group();
      if (!dropped_in.exists(pending[0].superframe)) begin
        dropped_in[pending[0].superframe] = 0;
      end
      dropped_in[pending[0].superframe] += pending[0].entry.size();
      dropped  += pending[0].entry.size();
      produced += pending[0].entry.size();
      void'(pending.pop_front());
    endfunction

    function bit accept(entry_t entry);
      int search;
      received_total++;
      if (matched > 0) begin
        if (entry !== pending[0].entry[matched]) begin
          problem = $sformatf("lane %0d: expected %s, seen %s", lane, expected_text(), entry_text(entry));
          return 1'b0;
        end
      end else begin
        search = -1;
        for (int g = 0; g < pending.size(); g++) begin
          if (entry === pending[g].entry[0]) begin
            search = g;
            break;
          end
          if (!allow_drops) begin
            break;
          end
        end
        if (search < 0) begin
          problem = $sformatf("lane %0d: expected %s, seen %s", lane, expected_text(), entry_text(entry));
          return 1'b0;
        end
        repeat (search) begin
          drop_group();
        end
      end
      matched++;
      sent++;
      if (matched == pending[0].entry.size()) begin
        produced += pending[0].entry.size();
        void'(pending.pop_front());
        matched = 0;
      end
      return 1'b1;
    endfunction

    // At the end of a back-pressure run, whole groups never seen were dropped
    function bit finish(output string text);
      text = "";
      if (matched != 0) begin
        text = $sformatf("lane %0d: codeword split, %s never arrived", lane, expected_text());
        return 1'b0;
      end
      if (allow_drops) begin
        while (pending.size() > 0) begin
          drop_group();
        end
      end
      if (pending.size() > 0) begin
        text = $sformatf("lane %0d: %0d entries never arrived, first %s", lane, pending_entries(), expected_text());
        return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

endpackage
