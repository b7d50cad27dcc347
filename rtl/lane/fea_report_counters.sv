// ============================================================================
// fea_report_counters.sv : lane event counters and clear handshake
// ============================================================================

module fea_report_counters (
  input  logic           clk,
  input  logic           reset,

  // clear request toggle from the register target
  input  logic           clear_request,
  output logic           clear_taken,
  output logic           clear,

  input  logic [1:0]     codeword_valid,
  input  logic [1:0]     codeword_errored,
  input  logic [1:0]     failure_class0,
  input  logic [1:0]     failure_class1,
  input  logic [7:0]     error_count0,
  input  logic [7:0]     error_count1,
  input  logic [3:0]     dropped_entries,
  input  logic [1:0]     sent_entries,

  // CW_COMPARED, BIT_ERRORS, ERRORED_CW, MISCORRECTIONS, DETECTED_FAILURES,
  // ERASURE_MISSES, ENTRY_DROPS, ENTRIES_SENT from bit 0 up
  output logic [8*48-1:0] counters
);

  // ==========================================================================
  // Clear handshake
  // ==========================================================================

  // The request toggles on the free clock. The first gated edge after it
  // sees the two differ, clears every counter once and takes the toggle.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_taken <= 1'b0;
    end else begin
      clear_taken <= clear_request;
    end
  end

  assign clear = clear_request ^ clear_taken;

  // ==========================================================================
  // Steps
  // ==========================================================================

  logic [1:0] compared_step;
  logic [8:0] bit_error_step;
  logic [1:0] errored_step;
  logic [1:0] miscorrection_step;
  logic [1:0] detected_step;
  logic [1:0] erasure_miss_step;

  assign compared_step      = 2'(codeword_valid[0]) + 2'(codeword_valid[1]);
  assign bit_error_step     = (codeword_valid[0] ? 9'(error_count0) : 9'd0)
                            + (codeword_valid[1] ? 9'(error_count1) : 9'd0);
  assign errored_step       = 2'(codeword_errored[0]) + 2'(codeword_errored[1]);
  assign miscorrection_step = 2'(codeword_valid[0] && failure_class0 == 2'd1)
                            + 2'(codeword_valid[1] && failure_class1 == 2'd1);
  assign detected_step      = 2'(codeword_valid[0] && failure_class0 == 2'd2)
                            + 2'(codeword_valid[1] && failure_class1 == 2'd2);
  assign erasure_miss_step  = 2'(codeword_valid[0] && failure_class0 == 2'd3)
                            + 2'(codeword_valid[1] && failure_class1 == 2'd3);

  // ==========================================================================
  // Counters
  // ==========================================================================

  fea_report_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (2)
  ) u_compared (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (compared_step),
    .value (counters[0*48 +: 48])
  );

  fea_report_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (9)
  ) u_bit_errors (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (bit_error_step),
    .value (counters[1*48 +: 48])
  );

  fea_report_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (2)
  ) u_errored (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (errored_step),
    .value (counters[2*48 +: 48])
  );

  fea_report_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (2)
  ) u_miscorrections (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (miscorrection_step),
    .value (counters[3*48 +: 48])
  );

  fea_report_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (2)
  ) u_detected (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (detected_step),
    .value (counters[4*48 +: 48])
  );

  fea_report_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (2)
  ) u_erasure_misses (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (erasure_miss_step),
    .value (counters[5*48 +: 48])
  );

  fea_report_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (4)
  ) u_entry_drops (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (dropped_entries),
    .value (counters[6*48 +: 48])
  );

  fea_report_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (2)
  ) u_entries_sent (
    .clk   (clk),
    .reset (reset),
    .clear (clear),
    .step  (sent_entries),
    .value (counters[7*48 +: 48])
  );

endmodule
