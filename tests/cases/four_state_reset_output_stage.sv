// ============================================================================
// four_state_reset_output_stage.sv : output stage without its rec_valid reset
// ============================================================================

module fea_output_stage (
  input  logic         clk,
  input  logic         rst_n,
  output logic [255:0] rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,
  input  logic [255:0] read_data,
  input  logic         read_issued,
  output logic         read_ready,
  input  logic         response_pending,
  input  logic [63:0]  response_packet,
  input  logic [1:0]   response_status,
  input  logic [31:0]  response_rdata,
  output logic         response_sent,
  output logic         record_sent,
  output logic         records_held
);

  logic [254:0] skid_data;
  logic         skid_full;
  logic         read_held;
  logic [255:0] response_record;
  logic         response_first;
  logic [255:0] next_data;
  logic         out_free;
  logic         skid_to_out;
  logic         read_to_out;
  logic         read_to_skid;

  assign response_record = {1'b1, 127'd0, response_packet, 30'd0, response_status, response_rdata};

  // next record: response, then skid, then RAM output
  // A response already in the output register is not loaded a second time
  // in the cycle that sends it.
  assign response_first = response_pending && !(rec_valid && rec_data[255]);

  always_comb begin
    if (response_first) begin
      next_data = response_record;
    end else if (skid_full) begin
      next_data = {1'b0, skid_data};
    end else begin
      next_data = read_data;
    end
  end

  // output register
  assign out_free = !rec_valid || rec_ready;

  always_ff @(posedge clk) begin
    if (out_free) begin
      rec_valid <= response_first || skid_full || read_held;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      rec_data <= next_data;
    end
  end

  // read-ahead through the RAM output and one skid register
  // The RAM keeps its read data until its next read, so a record waits there
  // until it moves on. A read is issued only when the record waiting at the
  // RAM output is sure to move on in the same cycle.
  assign skid_to_out  = out_free && !response_first && skid_full;
  assign read_to_out  = out_free && !response_first && !skid_full && read_held;
  assign read_to_skid = read_held && !read_to_out && (!skid_full || skid_to_out);
  assign read_ready   = !read_held || !skid_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_full <= 1'b0;
      read_held <= 1'b0;
    end else begin
      skid_full <= read_to_skid || (skid_full && !skid_to_out);
      read_held <= read_issued || (read_held && !read_to_out && !read_to_skid);
    end
  end

  always_ff @(posedge clk) begin
    if (read_to_skid) begin
      skid_data <= read_data[254:0];
    end
  end

  // transfers
  assign response_sent = rec_valid && rec_ready && rec_data[255];
  assign record_sent   = rec_valid && rec_ready && !rec_data[255];

  assign records_held = read_held || skid_full || (rec_valid && !rec_data[255]);

endmodule
