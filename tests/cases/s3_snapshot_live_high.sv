// ============================================================================
// s3_snapshot_live_high.sv : high halves read live, snapshot unused
// ============================================================================

module fea_report_register_target #(
  parameter int HIST_BINS = 16
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    reg_req_valid,
  input  logic                    reg_req_write,
  input  logic [7:0]              reg_req_addr,
  input  logic [31:0]             reg_req_wdata,
  output logic                    reg_rsp_valid,
  output logic [31:0]             reg_rsp_rdata,

  input  logic [8*48-1:0]         counters,
  input  logic [HIST_BINS*48-1:0] hist,

  input  logic                    status_aligned,
  input  logic                    status_gate_open,
  input  logic                    status_lane_running,
  input  logic                    align_event,

  // clear handshake with the gated counters
  output logic                    clear_request,
  input  logic                    clear_taken,
  output logic                    gate_request
);

  localparam logic [7:0] ADDRESS_STATUS      = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_ALIGN_COUNT = 8'h02;
  localparam int         COUNTER_PAIR        = 'h04 / 2;
  localparam int         HIST_PAIR           = 'h20 / 2;

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic       request_valid;
  logic       request_write;
  logic [7:0] request_address;
  logic       request_clear_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write     <= reg_req_write;
    request_address   <= reg_req_addr;
    request_clear_bit <= reg_req_wdata[0];
  end

  // only bit 0 of CONTROL is writable
  logic unused_wdata;

  assign unused_wdata = ^reg_req_wdata[31:1];

  // ==========================================================================
  // CONTROL clear
  // ==========================================================================

  logic clear_write;

  assign clear_write = request_valid & request_write & (request_address == ADDRESS_CONTROL)
                     & request_clear_bit;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b0;
      gate_request  <= 1'b0;
    end else begin
      clear_request <= clear_request ^ clear_write;
      gate_request  <= clear_write | (clear_request ^ clear_taken);
    end
  end

  // ==========================================================================
  // ALIGN_COUNT
  // ==========================================================================

  logic [31:0] align_count;

  fea_report_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (1)
  ) u_align_count (
    .clk   (clk),
    .reset (reset),
    .clear (clear_write),
    .step  (align_event),
    .value (align_count)
  );

  // ==========================================================================
  // Read select
  // ==========================================================================

  logic [6:0]  pair;
  logic        high_half;
  logic        counter_hit;
  logic [47:0] counter_value;

  assign pair      = request_address[7:1];
  assign high_half = request_address[0];

  always_comb begin
    counter_hit   = 1'b0;
    counter_value = '0;
    for (int index = 0; index < 8; index++) begin
      if (pair == 7'(COUNTER_PAIR + index)) begin
        counter_hit   = 1'b1;
        counter_value = counters[48*index +: 48];
      end
    end
    for (int bin = 0; bin < HIST_BINS; bin++) begin
      if (pair == 7'(HIST_PAIR + bin)) begin
        counter_hit   = 1'b1;
        counter_value = hist[48*bin +: 48];
      end
    end
  end

  // ==========================================================================
  // Snapshot and read data
  // ==========================================================================

  // The snapshot has no reset, because a core reset must leave it unchanged.
  logic [15:0] snapshot;
  logic        read;
  logic [31:0] read_data;

  assign read = request_valid & ~request_write;

  always_comb begin
    if (!read) begin
      read_data = '0;
    end else if (counter_hit) begin
      read_data = high_half ? {16'd0, counter_value[47:32]} : counter_value[31:0];
    end else if (request_address == ADDRESS_STATUS) begin
      read_data = {29'd0, status_lane_running, status_gate_open, status_aligned};
    end else if (request_address == ADDRESS_ALIGN_COUNT) begin
      read_data = align_count;
    end else begin
      read_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read && counter_hit && !high_half) begin
      snapshot <= counter_value[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      reg_rsp_rdata <= read_data;
    end
  end

  // ==========================================================================
  // Response timing
  // ==========================================================================

  // The response waits three more cycles, so a CONTROL clear has passed a
  // closed lane gate (enable register, then the gated edge) before it returns.
  logic [2:0] response_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_delay <= '0;
      reg_rsp_valid  <= 1'b0;
    end else begin
      response_delay <= {response_delay[1:0], request_valid};
      reg_rsp_valid  <= response_delay[2];
    end
  end

endmodule
