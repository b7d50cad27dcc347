// ============================================================================
// fea_report_burst_histogram.sv : burst run lengths and histogram bins
// ============================================================================

module fea_report_burst_histogram #(
  parameter int HIST_BINS = 16
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    clear,

  input  logic [1:0]              cmp_valid,
  input  logic [1:0]              cmp_first,
  input  logic [127:0]            cmp_error0,
  input  logic [127:0]            cmp_error1,

  // codewords in the run-end register, the valid of the summary stage
  input  logic                    ends_valid,

  output logic [HIST_BINS*48-1:0] hist,
  output logic                    busy
);

  // The 256 stream bits of a cycle are cut into 32 blocks of eight. A run that
  // ends in a block is either short (one to six bits between two zeros of the
  // block) or long, reaching back to the block's first bit. Only the first
  // zero of a block can end a long run, and its length is the block's leading
  // ones plus the run entering the block.

  localparam int BLOCKS        = 32;
  localparam int SLOT_BLOCKS   = 16;
  localparam int LOOKBACK      = (HIST_BINS + 7) / 8;
  localparam int LENGTH_WIDTH  = $clog2(HIST_BINS + 1);
  localparam int SUM_WIDTH     = LENGTH_WIDTH + 6;
  localparam int SHORT_LONGEST = 6;
  localparam int SHORT_GROUP   = 4;
  localparam int SHORT_GROUPS  = BLOCKS / SHORT_GROUP;

  // Short runs of one length end at least length+1 bits apart, so their end
  // flags are ORed over windows of length+1 end offsets (length+1 to 7), and
  // a window still holds one run at most.
  function automatic int short_windows(input int length);
    short_windows = (length >= 1 && length <= SHORT_LONGEST) ? 7 / (length + 1) : 0;
  endfunction

  function automatic int short_base(input int length);
    short_base = 0;
    for (int shorter = 1; shorter < length; shorter++) begin
      short_base = short_base + short_windows(shorter);
    end
  endfunction

  function automatic int short_width(input int length);
    short_width = $clog2(SHORT_GROUP * short_windows(length) + 1);
  endfunction

  // Two long runs of 8w-1 bits or more cannot end within w blocks of each
  // other, so their flags are ORed over groups of w blocks.
  function automatic int long_span(input int length);
    long_span = (length + 1) / 8 > 1 ? (length + 1) / 8 : 1;
  endfunction

  function automatic logic [LENGTH_WIDTH-1:0] saturate(input logic [SUM_WIDTH-1:0] length);
    saturate = (length > SUM_WIDTH'(HIST_BINS)) ? LENGTH_WIDTH'(HIST_BINS) : length[LENGTH_WIDTH-1:0];
  endfunction

  localparam int SHORT_BITS = short_base(SHORT_LONGEST + 1);

  // ==========================================================================
  // Block shapes
  // ==========================================================================

  logic [255:0]          stream;
  logic [BLOCKS-1:0]     block_live;
  logic [BLOCKS-1:0]     block_full;
  logic [3:0]            leading_ones  [BLOCKS];
  logic [3:0]            trailing_ones [BLOCKS];
  logic [SHORT_BITS-1:0] short_ends    [BLOCKS];

  assign stream = {cmp_error1, cmp_error0};

  for (genvar block = 0; block < BLOCKS; block++) begin : g_shape
    logic [7:0] bits;

    assign bits              = stream[8*block +: 8];
    assign block_live[block] = (block < SLOT_BLOCKS) ? cmp_valid[0] : cmp_valid[1];
    assign block_full[block] = &bits;

    always_comb begin
      logic open;

      leading_ones[block] = '0;
      open = 1'b1;
      for (int offset = 0; offset < 8; offset++) begin
        open = open & bits[offset];
        leading_ones[block] = leading_ones[block] + 4'(open);
      end

      trailing_ones[block] = '0;
      open = 1'b1;
      for (int offset = 7; offset >= 0; offset--) begin
        open = open & bits[offset];
        trailing_ones[block] = trailing_ones[block] + 4'(open);
      end
    end

    // short runs, zero on both sides inside the block
    always_comb begin
      logic ones;

      short_ends[block] = '0;
      for (int length = 1; length <= SHORT_LONGEST; length++) begin
        for (int stop = length + 1; stop < 8; stop++) begin
          ones = 1'b1;
          for (int back = 1; back <= length; back++) begin
            ones = ones & bits[stop-back];
          end
          if (ones && !bits[stop] && !bits[stop-length-1]) begin
            short_ends[block][short_base(length) + (stop - length - 1) / (length + 1)] = block_live[block];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Run entering each block
  // ==========================================================================

  // A run saturates at HIST_BINS within LOOKBACK blocks, so each block looks
  // back that far and no chain runs through the whole word.

  logic [LENGTH_WIDTH-1:0] carry;
  logic [LENGTH_WIDTH-1:0] carry_in;
  logic                    slot1_restart;
  logic [LENGTH_WIDTH-1:0] run_into [BLOCKS+1];

  assign carry_in      = cmp_first[0] ? '0 : carry;
  assign slot1_restart = cmp_first[1] & cmp_valid[1];

  for (genvar block = 0; block <= BLOCKS; block++) begin : g_run_into
    always_comb begin
      run_into[block] = LENGTH_WIDTH'(HIST_BINS);
      for (int back = LOOKBACK; back >= 1; back--) begin
        if (block - back == -1) begin
          run_into[block] = saturate(SUM_WIDTH'(8 * (back - 1)) + SUM_WIDTH'(carry_in));
        end else if (block - back >= 0) begin
          if (block >= SLOT_BLOCKS && block - back < SLOT_BLOCKS && slot1_restart) begin
            run_into[block] = saturate(SUM_WIDTH'(8 * (back - 1)));
          end else if (!block_full[block-back]) begin
            run_into[block] = saturate(SUM_WIDTH'(8 * (back - 1)) + SUM_WIDTH'(trailing_ones[block-back]));
          end
        end
      end
    end
  end

  // run still open at the end of the cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      carry <= '0;
    end else if (cmp_valid[1]) begin
      carry <= run_into[BLOCKS];
    end else if (cmp_valid[0]) begin
      carry <= run_into[SLOT_BLOCKS];
    end
  end

  // long run ended at the first zero of each block
  logic [LENGTH_WIDTH-1:0] long_length [BLOCKS];

  for (genvar block = 0; block < BLOCKS; block++) begin : g_long
    assign long_length[block] = (block_live[block] && !block_full[block])
                              ? saturate(SUM_WIDTH'(leading_ones[block]) + SUM_WIDTH'(run_into[block]))
                              : '0;
  end

  // ==========================================================================
  // Run-end register
  // ==========================================================================

  logic [LENGTH_WIDTH-1:0] long_length_q [BLOCKS];

  always_ff @(posedge clk) begin
    long_length_q <= long_length;
  end

  // short runs of each length, summed over four blocks
  for (genvar length = 1; length <= SHORT_LONGEST; length++) begin : g_short_length
    localparam int WIDTH = short_width(length);

    logic [WIDTH-1:0] count   [SHORT_GROUPS];
    logic [WIDTH-1:0] count_q [SHORT_GROUPS];

    always_comb begin
      for (int group = 0; group < SHORT_GROUPS; group++) begin
        count[group] = '0;
        for (int block = group * SHORT_GROUP; block < (group + 1) * SHORT_GROUP; block++) begin
          for (int window = 0; window < short_windows(length); window++) begin
            count[group] = count[group] + WIDTH'(short_ends[block][short_base(length) + window]);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      count_q <= count;
    end
  end

  // ==========================================================================
  // Counts per bin and accumulation
  // ==========================================================================

  logic counts_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      counts_valid <= 1'b0;
    end else begin
      counts_valid <= ends_valid;
    end
  end

  for (genvar bin = 0; bin < HIST_BINS; bin++) begin : g_bin
    localparam int WINDOWS     = short_windows(bin + 1);
    localparam int SPAN        = long_span(bin + 1);
    localparam int LONG_GROUPS = (BLOCKS + SPAN - 1) / SPAN;
    localparam int COUNT_WIDTH = $clog2(LONG_GROUPS + BLOCKS * WINDOWS + 1);

    logic [COUNT_WIDTH-1:0] long_count;
    logic [COUNT_WIDTH-1:0] short_total;
    logic [COUNT_WIDTH-1:0] count;
    logic [COUNT_WIDTH-1:0] count_q;

    always_comb begin
      logic hit;

      long_count = '0;
      for (int group = 0; group < LONG_GROUPS; group++) begin
        hit = 1'b0;
        for (int block = group * SPAN; block < (group + 1) * SPAN && block < BLOCKS; block++) begin
          hit = hit | (long_length_q[block] == LENGTH_WIDTH'(bin + 1));
        end
        long_count = long_count + COUNT_WIDTH'(hit);
      end
    end

    if (WINDOWS > 0) begin : g_short
      always_comb begin
        short_total = '0;
        for (int group = 0; group < SHORT_GROUPS; group++) begin
          short_total = short_total + COUNT_WIDTH'(g_short_length[bin+1].count_q[group]);
        end
      end
    end else begin : g_long_only
      assign short_total = '0;
    end

    assign count = long_count + short_total;

    always_ff @(posedge clk) begin
      count_q <= count;
    end

    fea_report_counter #(
      .WIDTH      (48),
      .STEP_WIDTH (COUNT_WIDTH)
    ) u_bin (
      .clk   (clk),
      .reset (reset),
      .clear (clear),
      .step  (count_q),
      .value (hist[48*bin +: 48])
    );
  end

  assign busy = ends_valid | counts_valid;

endmodule
