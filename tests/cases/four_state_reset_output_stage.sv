// ============================================================================
// four_state_reset_output_stage.sv : output stage without its slot reset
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
  output logic         response_taken,
  output logic         record_sent,
  output logic         records_held
);

  logic [254:0] skid_data;
  logic         skid_full;
  logic         read_held;
  logic [255:0] response_record;
  logic         response_loaded;
  logic         response_first;
  logic [255:0] next_data;
  logic [255:0] slot_data [2];
  logic [1:0]   slot_valid;
  logic         head;
  logic         tail;
  logic         slot_free;
  logic         load;
  logic         pop;
  logic         skid_to_out;
  logic         read_to_out;
  logic         read_to_skid;

  assign response_record = {1'b1, 127'd0, response_packet, 30'd0, response_status, response_rdata};

  // next record: response, then skid, then RAM output
  assign response_first = response_pending && !response_loaded;

  always_comb begin
    if (response_first) begin
      next_data = response_record;
    end else if (skid_full) begin
      next_data = {1'b0, skid_data};
    end else begin
      next_data = read_data;
    end
  end

  // two record slots with head and tail pointers
  // rec_ready moves only the head pointer and the slot valid bits. A slot is
  // loaded only when one was free at the start of the cycle, so the 256
  // record enables never wait for rec_ready; with one record taken every
  // cycle the stage holds one record and still sends one a cycle.
  assign slot_free = !(slot_valid[0] && slot_valid[1]);
  assign load      = slot_free && (response_first || skid_full || read_held);
  assign rec_valid = slot_valid[head];
  assign rec_data  = slot_data[head];
  assign pop       = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= 1'b0;
      tail       <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (load && tail == slot) begin
          slot_valid[slot] <= 1'b1;
        end else if (pop && head == slot) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      head <= head ^ pop;
      tail <= tail ^ load;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (load && tail == slot) begin
        slot_data[slot] <= next_data;
      end
    end
  end

  // A response is loaded once and is held off until the engine leaves its
  // respond state, which happens a cycle after the response is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_loaded <= 1'b0;
    end else if (!response_pending) begin
      response_loaded <= 1'b0;
    end else if (load && response_first) begin
      response_loaded <= 1'b1;
    end
  end

  // read-ahead through the RAM output and one skid register
  // The RAM keeps its read data until its next read, so a record waits there
  // until it moves on. A read is issued only when the record waiting at the
  // RAM output is sure to move on in the same cycle. A record enters the skid
  // register only while that is empty; behind a full skid it stays at the RAM
  // output a cycle longer, which leaves the record order unchanged.
  assign skid_to_out  = load && !response_first && skid_full;
  assign read_to_out  = load && !response_first && !skid_full && read_held;
  assign read_to_skid = read_held && !skid_full && !read_to_out;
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
    if (read_held && !skid_full) begin
      skid_data <= read_data[254:0];
    end
  end

  // transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_taken <= 1'b0;
    end else begin
      response_taken <= pop && rec_data[255];
    end
  end

  assign record_sent = pop && !rec_data[255];

  assign records_held = read_held || skid_full
                     || (slot_valid[0] && !slot_data[0][255])
                     || (slot_valid[1] && !slot_data[1][255]);

endmodule
