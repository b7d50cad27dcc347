// ============================================================================
// fea_merge_tree.sv : eight entry ports merged into 256-bit records
// ============================================================================

module fea_merge_tree (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][95:0] entry_data,
  input  logic [7:0][1:0]  entry_valid,
  output logic [7:0]       entry_ready,
  input  logic [7:0][1:0]  entry_next,
  input  logic             room,
  output logic [255:0]     record_data,
  output logic             record_valid,
  output logic             tree_busy
);

  localparam int SLOT = 51;

  logic [7:0][2*SLOT-1:0] lane_data;
  logic [7:0][2:0]        lane_count;
  logic [3:0][4*SLOT-1:0] first_data;
  logic [3:0][2:0]        first_count;
  logic [1:0][5*SLOT-1:0] second_data;
  logic [1:0][2:0]        second_count;
  logic [5*SLOT-1:0]      root_data;
  logic [2:0]             root_count;

  // port grants
  fea_merge_grant u_grant (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_valid (entry_valid),
    .entry_next  (entry_next),
    .room        (room),
    .entry_ready (entry_ready)
  );

  // slots from each port, tagged with the lane number
  for (genvar lane = 0; lane < 8; lane++) begin : g_port
    logic take;

    assign take = entry_ready[lane] & entry_valid[lane][0];

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign lane_data[lane][slot*SLOT +: SLOT] = {3'(lane), entry_data[lane][48*slot +: 48]};
    end

    assign lane_count[lane] = !take ? 3'd0 : entry_valid[lane][1] ? 3'd2 : 3'd1;
  end

  // first level, one node per lane pair
  for (genvar pair = 0; pair < 4; pair++) begin : g_first
    fea_merge_node #(
      .IN_SLOTS  (2),
      .OUT_SLOTS (4),
      .WIDTH     (SLOT)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .a_data    (lane_data[2*pair]),
      .a_count   (lane_count[2*pair]),
      .b_data    (lane_data[2*pair + 1]),
      .b_count   (lane_count[2*pair + 1]),
      .out_data  (first_data[pair]),
      .out_count (first_count[pair])
    );
  end

  // second level
  for (genvar half = 0; half < 2; half++) begin : g_second
    fea_merge_node #(
      .IN_SLOTS  (4),
      .OUT_SLOTS (5),
      .WIDTH     (SLOT)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .a_data    (first_data[2*half]),
      .a_count   (first_count[2*half]),
      .b_data    (first_data[2*half + 1]),
      .b_count   (first_count[2*half + 1]),
      .out_data  (second_data[half]),
      .out_count (second_count[half])
    );
  end

  // root
  fea_merge_node #(
    .IN_SLOTS  (5),
    .OUT_SLOTS (5),
    .WIDTH     (SLOT)
  ) u_root (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_data    (second_data[0]),
    .a_count   (second_count[0]),
    .b_data    (second_data[1]),
    .b_count   (second_count[1]),
    .out_data  (root_data),
    .out_count (root_count)
  );

  // entry record, empty slots zero
  for (genvar slot = 0; slot < 5; slot++) begin : g_record
    logic filled;

    assign filled = (root_count > 3'(slot));

    assign record_data[48*slot +: 48]     = filled ? root_data[slot*SLOT +: 48] : 48'd0;
    assign record_data[240 + 3*slot +: 3] = filled ? root_data[slot*SLOT + 48 +: 3] : 3'd0;
  end

  assign record_data[255] = 1'b0;
  assign record_valid     = (root_count != 3'd0);

  assign tree_busy = (first_count != '0) || (second_count != '0) || record_valid;

endmodule
