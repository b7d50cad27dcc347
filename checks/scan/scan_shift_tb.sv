// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a placed netlist
// ============================================================================

`timescale 1ns/10ps

// ============================================================================
// Bench
// ============================================================================

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 5;
`endif
  localparam real HALF_PERIOD = 5.0;
  localparam real SAMPLE      = 4.0;
  localparam int  EXTRA_BITS  = 64;
  localparam int  SHOWN       = 5;

  logic              clk = 1'b0;
  bit                shifting = 1'b0;
  int                edge_index = 0;
  int                enable_faults = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef SCAN_TOP
  milarite_fea dut (
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .lane_clk0    (1'b0),
    .lane_clk1    (1'b0),
    .lane_clk2    (1'b0),
    .lane_clk3    (1'b0),
    .lane_clk4    (1'b0),
    .lane_clk5    (1'b0),
    .lane_clk6    (1'b0),
    .lane_clk7    (1'b0),
    .lane_rst_n0  (1'b1),
    .lane_rst_n1  (1'b1),
    .lane_rst_n2  (1'b1),
    .lane_rst_n3  (1'b1),
    .lane_rst_n4  (1'b1),
    .lane_rst_n5  (1'b1),
    .lane_rst_n6  (1'b1),
    .lane_rst_n7  (1'b1),
    .lane_raw0    ('0),
    .lane_raw1    ('0),
    .lane_raw2    ('0),
    .lane_raw3    ('0),
    .lane_raw4    ('0),
    .lane_raw5    ('0),
    .lane_raw6    ('0),
    .lane_raw7    ('0),
    .lane_status0 ('0),
    .lane_status1 ('0),
    .lane_status2 ('0),
    .lane_status3 ('0),
    .lane_status4 ('0),
    .lane_status5 ('0),
    .lane_status6 ('0),
    .lane_status7 ('0),
    .truth_data   ('0),
    .truth_mask   ('0),
    .truth_valid  (1'b0),
    .truth_start  (1'b0),
    .rec_data     (),
    .rec_valid    (),
    .rec_ready    (1'b0),
    .cmd_data     ('0),
    .cmd_valid    (1'b0),
    .cmd_ready    (),
    .scan_clk     (clk),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  // Both clock pins take the scan clock, as behind the top's clock muxes
  fea_lane dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .lane_clk      (clk),
    .lane_rst_n    (1'b1),
    .lane_enable   (1'b0),
    .lane_raw      ('0),
    .lane_status   ('0),
    .truth_data    ('0),
    .truth_mask    ('0),
    .truth_valid   (1'b0),
    .truth_start   (1'b0),
    .reg_req_valid (1'b0),
    .reg_req_write (1'b0),
    .reg_req_addr  ('0),
    .reg_req_wdata ('0),
    .reg_rsp_valid (),
    .reg_rsp_rdata (),
    .entry_data    (),
    .entry_valid   (),
    .entry_ready   (1'b0),
    .lane_active   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ==========================================================================
  // Scan enable at every scan flop
  // ==========================================================================

  // The CLK and SE pins of every scan flop are read here through a generated
  // list, not by a monitor bound into the flop cells. Any process inside the
  // cells, even an initial block, takes the netlist off the simulator's fast
  // path, and the lane then shifts in minutes instead of seconds.
  localparam int FLOPS = scan_flops_pkg::COUNT;

  wire [FLOPS-1:0] flop_clk;
  wire [FLOPS-1:0] flop_se;

  scan_flop_pins u_flop_pins (
    .clk (flop_clk),
    .se  (flop_se)
  );

  bit [FLOPS-1:0] flop_active;
  bit [FLOPS-1:0] clocked;
  bit [FLOPS-1:0] clocked_again;
  bit [FLOPS-1:0] enable_low;

  // A flop is clocked when its CLK reaches the active level from any other
  // value. On that clock SE must be 1, so that the flop takes SI, not D.
  always @(flop_clk) begin
    bit [FLOPS-1:0] active;
    bit [FLOPS-1:0] enable_high;
    bit [FLOPS-1:0] arrived;
    active      = flop_clk ^ scan_flops_pkg::FALLING;
    enable_high = flop_se;
    arrived     = active & ~flop_active;
    flop_active = active;
    if (shifting) begin
      clocked_again |= arrived & clocked;
      clocked       |= arrived;
      enable_low    |= arrived & ~enable_high;
    end
  end

  // Each clock of the shift must have reached every scan flop exactly once
  int missed_clocks = 0;

  task automatic count_enable_samples(input int clock);
    int shown;
    if (clocked != '1 || clocked_again != '0) begin
      missed_clocks++;
      if (missed_clocks <= SHOWN) begin
        $display("scan enable: clock %0d reached %0d of %0d scan flops, %0d more than once",
                 clock, $countones(clocked), FLOPS, $countones(clocked_again));
      end
    end
    if (enable_low != '0) begin
      shown = 0;
      for (int index = 0; index < FLOPS && enable_faults + shown < SHOWN; index++) begin
        if (enable_low[index]) begin
          $display("scan enable: %s sees SE = %b at clock %0d", u_flop_pins.path[index], flop_se[index], clock);
          shown++;
        end
      end
      enable_faults += $countones(enable_low);
    end
    clocked       = '0;
    clocked_again = '0;
    enable_low    = '0;
  endtask

  // ==========================================================================
  // Chain report
  // ==========================================================================

  int length [CHAINS];
  int inversions [CHAINS];
  int out_port [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    value;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain report %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index]     = -1;
      inversions[index] = -1;
      out_port[index]   = -1;
    end
    chain = -1;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d", value) == 1) begin
        if (value < 0 || value >= CHAINS) begin
          $fatal(1, "chain %0d in %s is outside scan_in[%0d:0]", value, path, CHAINS - 1);
        end
        chain = value;
      end else if (chain >= 0 && $sscanf(line, " total_length %d", value) == 1) begin
        length[chain] = value;
      end else if (chain >= 0 && $sscanf(line, " total_inversions %d", value) == 1) begin
        inversions[chain] = value;
      end else if (chain >= 0 && $sscanf(line, " scan_out scan_out[%d]", value) == 1) begin
        out_port[chain] = value;
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1 || inversions[index] < 0 || out_port[index] < 0 || out_port[index] >= CHAINS) begin
        $fatal(1, "chain %0d incomplete in %s: length %0d, inversions %0d, scan_out[%0d]",
               index, path, length[index], inversions[index], out_port[index]);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain takes a pattern of its own, EXTRA_BITS longer than the
  // longest chain, and every bit of it must come out at scan_out after
  // exactly its chain's length in clocks, inverted when the chain inverts an
  // odd number of times.
  initial begin
    string path;
    int    seed;
    int    longest;
    int    pattern_bits;
    int    edges;
    int    offset;
    int    failed_chains;
    int    flops;
    bit    pattern [CHAINS][];
    int    mismatches [CHAINS];
    int    unknowns [CHAINS];
    logic  expected;
    logic  seen;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(path);

    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    pattern_bits = longest + EXTRA_BITS;
    edges        = longest - 1 + pattern_bits;
    void'($urandom(seed));
    foreach (pattern[chain]) begin
      pattern[chain] = new[edges];
      for (int bit_index = 0; bit_index < edges; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
    end
    $display("scan shift: %0d chains, longest %0d, %0d pattern bits, %0d clocks",
             CHAINS, longest, pattern_bits, edges);

    // Every scan flop in the netlist must be on a chain of the report
    flops = 0;
    foreach (length[chain]) begin
      flops += length[chain];
    end
    if (FLOPS != flops) begin
      $fatal(1, "scan enable: %0d scan flops in the netlist, %0d on the chains of %s",
             FLOPS, flops, path);
    end

    // The flop clocks leave X at time 0, which must not count as a clock
    #1;
    shifting = 1'b1;
    for (edge_index = 0; edge_index < edges; edge_index++) begin
      foreach (pattern[chain]) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #(HALF_PERIOD);
      if (edge_index > 0) begin
        count_enable_samples(edge_index - 1);
      end
      clk = 1'b1;
      #(SAMPLE);
      foreach (pattern[chain]) begin
        offset = edge_index - (length[chain] - 1);
        if (offset < 0 || offset >= pattern_bits) begin
          continue;
        end
        expected = pattern[chain][offset] ^ inversions[chain][0];
        seen     = scan_out[out_port[chain]];
        if (seen !== expected) begin
          if ($isunknown(seen)) begin
            unknowns[chain]++;
          end else begin
            mismatches[chain]++;
          end
          if (mismatches[chain] + unknowns[chain] <= SHOWN) begin
            $display("chain %0d: clock %0d, scan_out[%0d] = %b, expected bit %0d = %b",
                     chain, edge_index, out_port[chain], seen, offset, expected);
          end
        end
      end
      #(HALF_PERIOD - SAMPLE) clk = 1'b0;
    end
    #(HALF_PERIOD);
    count_enable_samples(edges - 1);
    shifting = 1'b0;

    failed_chains = 0;
    foreach (pattern[chain]) begin
      $display("chain %2d  length %5d  inversions %5d  scan_out[%0d]  %0d bits  %0d mismatches  %0d unknown",
               chain, length[chain], inversions[chain], out_port[chain], pattern_bits,
               mismatches[chain], unknowns[chain]);
      if (mismatches[chain] + unknowns[chain] > 0) begin
        failed_chains++;
        $error("chain %0d does not shift", chain);
      end
    end
    $display("scan enable: %0d scan flops over %0d clocks, %0d samples with SE low, %0d clocks that missed a flop",
             FLOPS, edges, enable_faults, missed_clocks);
    if (enable_faults > 0 || missed_clocks > 0) begin
      $error("scan enable: SE is not high at every scan flop on every shift clock");
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    $finish;
  end

endmodule
