// ============================================================================
// fea_lane_capture.sv : lane word capture, idle drop and write pointer
// ============================================================================

module fea_lane_capture (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,

  input  logic [191:0] lane_raw,
  input  logic [3:0]   lane_status,

  output logic         write_enable,
  output logic [6:0]   write_addr,
  output logic [191:0] write_data,
  output logic [3:0]   write_status,

  output logic [7:0]   write_pointer_gray,
  output logic [7:0]   start_pointer,
  output logic         start_valid,
  output logic         start_toggle
);

  logic [191:0] raw_q;
  logic [3:0]   status_q;
  logic         capture_ready;
  logic [7:0]   write_pointer;
  logic [7:0]   next_pointer;
  logic         start_word;
  logic         start_overwritten;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // The status is held idle while disabled and for the first edge after
  // enabling, so that words left in this and the top's port register from
  // before the gate closed never reach the delay line.
  always_ff @(posedge clk) begin
    raw_q         <= lane_raw;
    capture_ready <= enable;

    if (reset || !enable || !capture_ready) begin
      status_q <= 4'd0;
    end else begin
      status_q <= lane_status;
    end
  end

  // ==========================================================================
  // Status decode
  // ==========================================================================

  // word A keeps its outcome in bits 1:0, word B those of 3q+1 and 3q+2 in 3:0
  always_comb begin
    case (status_q)
      4'd1:    write_status = 4'b00_00;
      4'd2:    write_status = 4'b00_00;
      4'd3:    write_status = 4'b00_01;
      4'd4:    write_status = 4'b00_01;
      4'd5:    write_status = 4'b00_10;
      4'd6:    write_status = 4'b00_10;
      4'd7:    write_status = 4'b00_00;
      4'd8:    write_status = 4'b00_01;
      4'd9:    write_status = 4'b00_10;
      4'd10:   write_status = 4'b01_00;
      4'd11:   write_status = 4'b01_01;
      4'd12:   write_status = 4'b01_10;
      4'd13:   write_status = 4'b10_00;
      4'd14:   write_status = 4'b10_01;
      4'd15:   write_status = 4'b10_10;
      default: write_status = 4'b00_00;
    endcase
  end

  assign start_word = status_q == 4'd2 || status_q == 4'd4 || status_q == 4'd6;

  // ==========================================================================
  // Delay line write
  // ==========================================================================

  assign write_enable = enable && !reset && status_q != 4'd0;
  assign write_addr   = write_pointer[6:0];
  assign write_data   = raw_q;

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  // The pointer is cleared only while the lane is disabled. A lane reset only
  // stops writes, so the Gray code seen by the core side moves by single steps.
  assign next_pointer = write_pointer + 8'd1;

  always_ff @(posedge clk) begin
    if (!enable) begin
      write_pointer      <= 8'd0;
      write_pointer_gray <= 8'd0;
    end else if (write_enable) begin
      write_pointer      <= next_pointer;
      write_pointer_gray <= next_pointer ^ (next_pointer >> 1);
    end
  end

  // ==========================================================================
  // Superframe start
  // ==========================================================================

  // the write at start + 128 overwrites the start entry
  assign start_overwritten = start_valid && write_pointer == {~start_pointer[7], start_pointer[6:0]};

  // A lane reset invalidates the start without a toggle. The core side
  // forgets its own copy through the lane running level.
  always_ff @(posedge clk) begin
    if (!enable) begin
      start_valid  <= 1'b0;
      start_toggle <= 1'b0;
    end else if (reset) begin
      start_valid  <= 1'b0;
    end else if (write_enable && start_word) begin
      start_pointer <= write_pointer;
      start_valid   <= 1'b1;
      start_toggle  <= !start_toggle;
    end else if (write_enable && start_overwritten) begin
      start_valid  <= 1'b0;
      start_toggle <= !start_toggle;
    end
  end

endmodule
