// ============================================================================
// fea_lane.sv : lane partition of the error-position analyzer
// ============================================================================

module fea_lane #(
  parameter int HIST_BINS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic         lane_enable,

  input  logic [191:0] lane_raw,
  input  logic [3:0]   lane_status,

  input  logic [169:0] truth_data,
  input  logic [16:0]  truth_mask,
  input  logic         truth_valid,
  input  logic         truth_start,

  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [7:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,

  output logic [95:0]  entry_data,
  output logic [1:0]   entry_valid,
  input  logic         entry_ready,
  output logic [1:0]   entry_next,
  output logic         lane_active,

  input  logic         scan_en,
  // no reader in the partition until the scan chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]   scan_out
);

  // core domain
  logic         core_rst_n_sync;
  logic         core_reset;
  logic         word_gate_open;
  logic         reg_req_valid_q;
  logic         reg_req_write_q;
  logic [7:0]   reg_req_addr_q;
  logic         reg_req_clear_q;
  logic         lane_enable_q;
  logic         lane_running;
  logic         core_gate_enable;
  logic         core_clk_gated;
  logic         front_busy;
  logic         report_busy;
  logic         report_gate_request;

  // lane domain
  logic         lane_rst_n_sync;
  logic         lane_reset;
  logic         lane_enable_sync;
  logic         lane_gate_enable;
  logic         lane_clk_gated;

  // delay line write
  logic         write_enable;
  logic [6:0]   write_addr;
  logic [191:0] write_data;
  logic [3:0]   write_status;
  logic [7:0]   lane_write_pointer_gray;
  logic [7:0]   lane_start_pointer;
  logic         lane_start_valid;
  logic         lane_start_toggle;

  // delay line read
  logic         read_enable;
  logic [6:0]   read_addr;
  logic [6:0]   status_addr;
  logic [191:0] read_data;
  logic [3:0]   read_status;
  logic [7:0]   write_pointer;
  logic [7:0]   start_pointer;
  logic         start_valid;
  logic         crossing_accept;
  logic         crossing_clear;

  // alignment
  logic         read_restart;
  logic         read_follow;
  logic         read_handoff;
  logic [7:0]   read_handoff_words;
  logic         codeword_last;
  logic         read_halt;
  logic [7:0]   read_start;
  logic         underflow;
  logic         overflow;
  logic         compare_halt;
  logic         aligned;
  logic         align_event;
  logic         pipeline_busy;

  // truth path
  logic         word_valid;
  logic         word_start;
  logic [1:0]   word_phase;
  logic [169:0] packed_data;
  logic [16:0]  packed_flags;
  logic [109:0] tail_data;
  logic [10:0]  tail_flags;
  logic [3:0]   gearbox_shift;
  logic [119:0] payload0;
  logic [11:0]  flags0;
  logic [119:0] payload1;
  logic [11:0]  flags1;
  logic [127:0] truth_codeword0;
  logic [3:0]   flag_count0;
  logic [127:0] truth_codeword1;
  logic [3:0]   flag_count1;
  logic [1:0]   codeword_valid;
  logic         codeword_start;
  logic         codeword_first;
  logic [1:0]   codeword_phase;

  // raw codewords
  logic [127:0] raw_codeword0;
  logic [1:0]   outcome0;
  logic [127:0] raw_codeword1;
  logic [1:0]   outcome1;

  // compare register
  logic [1:0]   cmp_valid;
  logic [1:0]   cmp_first;
  logic [127:0] cmp_error0;
  logic [127:0] cmp_error1;
  logic [1:0]   cmp_outcome0;
  logic [1:0]   cmp_outcome1;
  logic [3:0]   cmp_flags0;
  logic [3:0]   cmp_flags1;
  logic [7:0]   cmp_index0;
  logic [7:0]   cmp_index1;
  logic [7:0]   cmp_superframe0;
  logic [7:0]   cmp_superframe1;

  // ==========================================================================
  // Core clock, reset and gate
  // ==========================================================================

  fea_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  assign core_reset = !core_rst_n_sync;

  // lane enable register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_enable_q <= 1'b0;
    end else begin
      lane_enable_q <= lane_enable;
    end
  end

  // The lane running level crosses on the free clock, because STATUS reads
  // it while the gate is closed.
  fea_sync2 u_lane_running_sync (
    .clk (core_clk),
    .d   (lane_rst_n_sync),
    .q   (lane_running)
  );

  assign front_busy = pipeline_busy || cmp_valid[0];

  // Copies of the enable register drive lane_active and the interleaver's
  // word gate, because the register beside the gate should drive the gate
  // alone.
  always_ff @(posedge core_clk) begin
    core_gate_enable <= lane_enable_q || front_busy || report_busy || report_gate_request || core_reset;
    word_gate_open   <= lane_enable_q || front_busy || report_busy || report_gate_request || core_reset;
    lane_active      <= lane_enable_q || front_busy || report_busy || report_gate_request || core_reset;
  end

  // register-bus request, registered at the pins
  // The register target stands away from the south-edge pins, so the
  // request crosses the partition in a cycle of its own.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reg_req_valid_q <= 1'b0;
    end else begin
      reg_req_valid_q <= reg_req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    reg_req_write_q <= reg_req_write;
    reg_req_addr_q  <= reg_req_addr;
    reg_req_clear_q <= reg_req_wdata[0];
  end

  fea_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk_gated)
  );

  // ==========================================================================
  // Lane clock, reset and gate
  // ==========================================================================

  fea_reset_sync u_lane_reset_sync (
    .clk         (lane_clk),
    .rst_n_async (lane_rst_n),
    .rst_n_sync  (lane_rst_n_sync)
  );

  assign lane_reset = !lane_rst_n_sync;

  fea_sync2 u_lane_enable_sync (
    .clk (lane_clk),
    .d   (lane_enable_q),
    .q   (lane_enable_sync)
  );

  // lane gate enable register
  always_ff @(posedge lane_clk) begin
    lane_gate_enable <= lane_enable_sync || lane_reset;
  end

  fea_clock_gate u_lane_gate (
    .clk         (lane_clk),
    .enable      (lane_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk_gated)
  );

  // ==========================================================================
  // Lane capture and delay line
  // ==========================================================================

  fea_lane_capture u_capture (
    .clk                (lane_clk_gated),
    .reset              (lane_reset),
    .enable             (lane_enable_sync),
    .lane_raw           (lane_raw),
    .lane_status        (lane_status),
    .write_enable       (write_enable),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .write_status       (write_status),
    .write_pointer_gray (lane_write_pointer_gray),
    .start_pointer      (lane_start_pointer),
    .start_valid        (lane_start_valid),
    .start_toggle       (lane_start_toggle)
  );

  fea_lane_delay_line u_delay_line (
    .write_clk    (lane_clk_gated),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_status (write_status),
    .read_clk     (core_clk_gated),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .status_addr  (status_addr),
    .read_data    (read_data),
    .read_status  (read_status)
  );

  fea_lane_crossing u_crossing (
    .clk                     (core_clk_gated),
    .reset                   (core_reset),
    .accept                  (crossing_accept),
    .clear                   (crossing_clear),
    .lane_write_pointer_gray (lane_write_pointer_gray),
    .lane_start_pointer      (lane_start_pointer),
    .lane_start_valid        (lane_start_valid),
    .lane_start_toggle       (lane_start_toggle),
    .write_pointer           (write_pointer),
    .start_pointer           (start_pointer),
    .start_valid             (start_valid)
  );

  // ==========================================================================
  // Truth path
  // ==========================================================================

  fea_lane_interleaver u_interleaver (
    .clk          (core_clk_gated),
    .free_clk     (core_clk),
    .gate_open    (word_gate_open),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .truth_data   (truth_data),
    .truth_mask   (truth_mask),
    .truth_valid  (truth_valid),
    .truth_start  (truth_start),
    .word_valid   (word_valid),
    .word_start   (word_start),
    .word_phase   (word_phase),
    .packed_data  (packed_data),
    .packed_flags (packed_flags),
    .tail_data    (tail_data),
    .tail_flags   (tail_flags)
  );

  fea_lane_gearbox u_gearbox (
    .clk          (core_clk_gated),
    .packed_data  (packed_data),
    .packed_flags (packed_flags),
    .tail_data    (tail_data),
    .tail_flags   (tail_flags),
    .shift        (gearbox_shift),
    .payload0     (payload0),
    .flags0       (flags0),
    .payload1     (payload1),
    .flags1       (flags1)
  );

  fea_lane_hamming_encoder u_encoder0 (
    .clk        (core_clk_gated),
    .payload    (payload0),
    .flags      (flags0),
    .codeword   (truth_codeword0),
    .flag_count (flag_count0)
  );

  fea_lane_hamming_encoder u_encoder1 (
    .clk        (core_clk_gated),
    .payload    (payload1),
    .flags      (flags1),
    .codeword   (truth_codeword1),
    .flag_count (flag_count1)
  );

  // ==========================================================================
  // Alignment and raw unpacker
  // ==========================================================================

  fea_lane_aligner u_aligner (
    .clk             (core_clk_gated),
    .reset           (core_reset),
    .lane_enable     (lane_enable_q),
    .lane_running    (lane_running),
    .word_valid      (word_valid),
    .word_start      (word_start),
    .word_phase      (word_phase),
    .gearbox_shift   (gearbox_shift),
    .start_valid     (start_valid),
    .start_pointer   (start_pointer),
    .write_pointer   (write_pointer),
    .crossing_accept (crossing_accept),
    .crossing_clear  (crossing_clear),
    .underflow       (underflow),
    .overflow        (overflow),
    .read_restart    (read_restart),
    .read_follow     (read_follow),
    .read_handoff       (read_handoff),
    .read_handoff_words (read_handoff_words),
    .read_halt       (read_halt),
    .read_start      (read_start),
    .codeword_valid  (codeword_valid),
    .codeword_start  (codeword_start),
    .codeword_first  (codeword_first),
    .codeword_last   (codeword_last),
    .compare_halt    (compare_halt),
    .aligned         (aligned),
    .align_event     (align_event),
    .pipeline_busy   (pipeline_busy)
  );

  fea_lane_unpacker u_unpacker (
    .clk            (core_clk_gated),
    .reset          (core_reset),
    .write_pointer  (write_pointer),
    .start_pointer  (read_start),
    .restart        (read_restart),
    .follow         (read_follow),
    .handoff        (read_handoff),
    .handoff_words  (read_handoff_words),
    .halt           (read_halt),
    .codeword_valid (codeword_valid),
    .codeword_phase (codeword_phase),
    .codeword_last  (codeword_last),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .status_addr    (status_addr),
    .read_data      (read_data),
    .read_status    (read_status),
    .raw_codeword0  (raw_codeword0),
    .outcome0       (outcome0),
    .raw_codeword1  (raw_codeword1),
    .outcome1       (outcome1),
    .underflow      (underflow),
    .overflow       (overflow)
  );

  // ==========================================================================
  // Compare register
  // ==========================================================================

  fea_lane_compare u_compare (
    .clk             (core_clk_gated),
    .reset           (core_reset),
    .halt            (compare_halt),
    .codeword_valid  (codeword_valid),
    .codeword_start  (codeword_start),
    .codeword_first  (codeword_first),
    .truth_codeword0 (truth_codeword0),
    .flag_count0     (flag_count0),
    .truth_codeword1 (truth_codeword1),
    .flag_count1     (flag_count1),
    .codeword_phase  (codeword_phase),
    .raw_codeword0   (raw_codeword0),
    .outcome0        (outcome0),
    .raw_codeword1   (raw_codeword1),
    .outcome1        (outcome1),
    .cmp_valid       (cmp_valid),
    .cmp_first       (cmp_first),
    .cmp_error0      (cmp_error0),
    .cmp_error1      (cmp_error1),
    .cmp_outcome0    (cmp_outcome0),
    .cmp_outcome1    (cmp_outcome1),
    .cmp_flags0      (cmp_flags0),
    .cmp_flags1      (cmp_flags1),
    .cmp_index0      (cmp_index0),
    .cmp_index1      (cmp_index1),
    .cmp_superframe0 (cmp_superframe0),
    .cmp_superframe1 (cmp_superframe1)
  );

  // ==========================================================================
  // Report
  // ==========================================================================

  fea_lane_report #(
    .HIST_BINS (HIST_BINS)
  ) u_report (
    .core_clk_free       (core_clk),
    .core_clk_gated      (core_clk_gated),
    .core_reset          (core_reset),
    .cmp_valid           (cmp_valid),
    .cmp_first           (cmp_first),
    .cmp_error0          (cmp_error0),
    .cmp_error1          (cmp_error1),
    .cmp_outcome0        (cmp_outcome0),
    .cmp_outcome1        (cmp_outcome1),
    .cmp_flags0          (cmp_flags0),
    .cmp_flags1          (cmp_flags1),
    .cmp_index0          (cmp_index0),
    .cmp_index1          (cmp_index1),
    .cmp_superframe0     (cmp_superframe0),
    .cmp_superframe1     (cmp_superframe1),
    .status_aligned      (aligned),
    .status_gate_open    (core_gate_enable),
    .status_lane_running (lane_running),
    .align_event         (align_event),
    .reg_req_valid       (reg_req_valid_q),
    .reg_req_write       (reg_req_write_q),
    .reg_req_addr        (reg_req_addr_q),
    .reg_req_wdata       ({31'd0, reg_req_clear_q}),
    .reg_rsp_valid       (reg_rsp_valid),
    .reg_rsp_rdata       (reg_rsp_rdata),
    .entry_data          (entry_data),
    .entry_valid         (entry_valid),
    .entry_ready         (entry_ready),
    .entry_next          (entry_next),
    .report_busy         (report_busy),
    .report_gate_request (report_gate_request)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement. Until then the outputs are driven
  // low and scan_in and test_mode have no reader here, because the clock
  // muxes stand at the top's clock roots.
  assign scan_out = 5'd0;

endmodule
