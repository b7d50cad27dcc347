// ============================================================================
// fea_report_entry_builder.sv : head entry and error summary of a codeword
// ============================================================================

module fea_report_entry_builder (
  input  logic         clk,
  input  logic         reset,

  input  logic         cmp_valid,
  input  logic [127:0] cmp_error,
  input  logic [1:0]   cmp_outcome,
  input  logic [3:0]   cmp_flags,
  input  logic [7:0]   cmp_index,
  input  logic [7:0]   cmp_superframe,

  output logic         valid,
  output logic         errored,
  output logic         has_entry,
  output logic         has_extension,
  output logic [1:0]   failure_class,
  output logic [7:0]   error_count,
  output logic [47:0]  head,
  output logic [127:0] error
);

  localparam int GROUPS = 16;

  // ==========================================================================
  // Class and error count
  // ==========================================================================

  logic [1:0] class_next;
  logic [7:0] count_next;
  logic       errored_next;

  fea_report_classifier u_classifier (
    .outcome       (cmp_outcome),
    .flags         (cmp_flags),
    .failure_class (class_next)
  );

  always_comb begin
    count_next = '0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      count_next = count_next + 8'(cmp_error[bit_index]);
    end
  end

  assign errored_next = |cmp_error;

  // ==========================================================================
  // Lowest three error positions
  // ==========================================================================

  // The first three error bits lie in the first three eight-bit groups that
  // hold any. Those groups are picked out first, so the bit search covers 24
  // bits instead of 128.

  logic [GROUPS-1:0] group_any;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_any[group] = |cmp_error[8*group +: 8];
  end

  // first, second and third groups holding errors
  logic [GROUPS-1:0] pick [3];

  always_comb begin
    logic [GROUPS-1:0] remaining;

    remaining = group_any;
    for (int rank = 0; rank < 3; rank++) begin
      pick[rank] = remaining & ~(remaining - GROUPS'(1));
      remaining  = remaining & ~pick[rank];
    end
  end

  logic [7:0] picked_bits  [3];
  logic [3:0] picked_group [3];

  always_comb begin
    for (int rank = 0; rank < 3; rank++) begin
      picked_bits[rank]  = '0;
      picked_group[rank] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (pick[rank][group]) begin
          picked_bits[rank]  = cmp_error[8*group +: 8];
          picked_group[rank] = 4'(group);
        end
      end
    end
  end

  // first three set bits of each picked group
  logic [2:0] offset       [3][3];
  logic [1:0] picked_count [3];

  always_comb begin
    for (int rank = 0; rank < 3; rank++) begin
      picked_count[rank] = '0;
      for (int order = 0; order < 3; order++) begin
        offset[rank][order] = '0;
      end
      for (int place = 0; place < 8; place++) begin
        if (picked_bits[rank][place]) begin
          if (picked_count[rank] != 2'd3) begin
            offset[rank][picked_count[rank]] = 3'(place);
            picked_count[rank] = picked_count[rank] + 2'd1;
          end
        end
      end
    end
  end

  logic [6:0] position [3];

  always_comb begin
    position[0] = {picked_group[0], offset[0][0]};
    if (picked_count[0] >= 2'd2) begin
      position[1] = {picked_group[0], offset[0][1]};
    end else begin
      position[1] = {picked_group[1], offset[1][0]};
    end
    if (picked_count[0] == 2'd3) begin
      position[2] = {picked_group[0], offset[0][2]};
    end else if (picked_count[0] == 2'd2) begin
      position[2] = {picked_group[1], offset[1][0]};
    end else if (picked_count[1] >= 2'd2) begin
      position[2] = {picked_group[1], offset[1][1]};
    end else begin
      position[2] = {picked_group[2], offset[2][0]};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= cmp_valid;
    end
  end

  // bit 47 marks a head entry and is always 0
  logic [46:0] head_fields;

  always_ff @(posedge clk) begin
    errored       <= cmp_valid & errored_next;
    has_entry     <= cmp_valid & (errored_next | (class_next != 2'd0));
    has_extension <= cmp_valid & (count_next > 8'd3);
    head_fields   <= {class_next, count_next, cmp_superframe, cmp_index,
                      position[0], position[1], position[2]};
    error         <= cmp_error;
  end

  assign head          = {1'b0, head_fields};
  assign failure_class = head_fields[46:45];
  assign error_count   = head_fields[44:37];

endmodule
