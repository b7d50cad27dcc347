// ============================================================================
// fea_lane_unpacker.sv : delay line read-ahead and raw codeword select
// ============================================================================

module fea_lane_unpacker (
  input  logic         clk,
  input  logic         reset,

  input  logic [7:0]   write_pointer,
  input  logic [7:0]   start_pointer,
  input  logic         restart,
  input  logic         follow,
  input  logic         handoff,
  input  logic [7:0]   handoff_words,
  input  logic         halt,

  input  logic [1:0]   codeword_valid,
  input  logic [1:0]   codeword_phase,
  input  logic         codeword_last,

  output logic         read_enable,
  output logic [6:0]   read_addr,
  output logic [6:0]   status_addr,
  input  logic [191:0] read_data,
  input  logic [3:0]   read_status,

  output logic [127:0] raw_codeword0,
  output logic [1:0]   outcome0,
  output logic [127:0] raw_codeword1,
  output logic [1:0]   outcome1,
  output logic         underflow,
  output logic         overflow
);

  localparam logic [7:0] FRAME_WORDS = 8'd136;

  // The read side gives up above this many unread words, one cycle late.
  // The synchronized write pointer lags the lane by up to 4 words, which
  // leaves 4 entries before an unread word is overwritten.
  localparam logic [7:0] UNREAD_MOST = 8'd118;

  logic         reading;
  logic         halt_late;
  logic         follow_late;
  logic         restart_any;
  logic [7:0]   restart_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   frame_count;
  logic [7:0]   frame_end;
  logic         frame_tag;
  logic         request_tag;
  logic         macro_tag;
  logic         buffer_tag0;
  logic         buffer_tag1;
  logic         drop_tag;
  logic         pending_valid;
  logic [7:0]   pending_pointer;
  logic         macro_valid;
  logic [1:0]   buffer_count;
  logic [191:0] buffer_word0;
  logic [3:0]   buffer_status0;
  logic [191:0] buffer_word1;
  logic [3:0]   buffer_status1;

  logic [191:0] head_word;
  logic [3:0]   head_status;
  logic [191:0] next_word;
  logic [3:0]   next_status;
  logic [1:0]   queue_length;
  logic [1:0]   words_needed;
  logic [1:0]   pops;
  logic [1:0]   old_words;
  logic [1:0]   taken;
  logic         head_tag;
  logic         next_tag;
  logic [1:0]   remaining;
  logic         next_macro_valid;
  logic [1:0]   next_buffer_count;
  logic         frame_open;
  logic [7:0]   source_pointer;
  logic         issue;

  // ==========================================================================
  // Word queue
  // ==========================================================================

  // The queue is the two buffer words followed by the macro output, which
  // holds its word until the next read. One read a cycle keeps ahead of the
  // 17 codewords per 12 cycles, with up to two words used in one cycle.
  assign head_word   = buffer_count != 2'd0 ? buffer_word0 : read_data;
  assign head_status = buffer_count != 2'd0 ? buffer_status0 : read_status;
  assign next_word   = buffer_count == 2'd2 ? buffer_word1 : read_data;
  assign next_status = buffer_count == 2'd2 ? buffer_status1 : read_status;

  assign queue_length = buffer_count + {1'b0, macro_valid};

  // Each word carries the tag of the superframe read that fetched it, so
  // that words read ahead of a realignment can be told from the new ones.
  assign head_tag = buffer_count != 2'd0 ? buffer_tag0 : macro_tag;
  assign next_tag = buffer_count == 2'd2 ? buffer_tag1 : macro_tag;

  // ==========================================================================
  // Codeword select
  // ==========================================================================

  // Word A holds codeword 3q and the low part of 3q+1, word B the rest of
  // 3q+1 and all of 3q+2. The phase is the slot 0 index mod 3.
  always_comb begin
    case (codeword_phase)
      2'd0: begin
        raw_codeword0 = head_word[127:0];
        outcome0      = head_status[1:0];
        raw_codeword1 = {next_word[63:0], head_word[191:128]};
        outcome1      = next_status[3:2];
      end
      2'd1: begin
        raw_codeword0 = {next_word[63:0], head_word[191:128]};
        outcome0      = next_status[3:2];
        raw_codeword1 = next_word[191:64];
        outcome1      = next_status[1:0];
      end
      default: begin
        raw_codeword0 = head_word[191:64];
        outcome0      = head_status[1:0];
        raw_codeword1 = next_word[127:0];
        outcome1      = next_status[1:0];
      end
    endcase
  end

  // ==========================================================================
  // Words used
  // ==========================================================================

  always_comb begin
    words_needed = 2'd1;
    pops         = 2'd0;

    if (codeword_valid[1] || codeword_phase == 2'd1) begin
      words_needed = 2'd2;
    end

    if (codeword_valid[0] && codeword_phase != 2'd0) begin
      pops = pops + 2'd1;
    end

    if (codeword_valid[1] && codeword_phase != 2'd2) begin
      pops = pops + 2'd1;
    end
  end

  assign underflow = codeword_valid[0] && queue_length < words_needed;

  // The last codeword of a stream handed over takes every word of that
  // stream along, read ahead or not.
  always_comb begin
    old_words = 2'd0;

    if (buffer_count != 2'd0 && buffer_tag0 == drop_tag) begin
      old_words = old_words + 2'd1;
    end

    if (buffer_count == 2'd2 && buffer_tag1 == drop_tag) begin
      old_words = old_words + 2'd1;
    end

    if (macro_valid && macro_tag == drop_tag) begin
      old_words = old_words + 2'd1;
    end
  end

  assign taken     = codeword_last ? old_words : pops;
  assign remaining = queue_length - taken;

  // a read at this edge replaces the macro output, so its word moves down
  always_comb begin
    if (read_enable) begin
      next_macro_valid  = 1'b1;
      next_buffer_count = remaining;
    end else begin
      next_macro_valid  = macro_valid && taken < queue_length;
      next_buffer_count = remaining - {1'b0, next_macro_valid};
    end
  end

  always_ff @(posedge clk) begin
    case (taken)
      2'd0: begin
        buffer_word0   <= head_word;
        buffer_status0 <= head_status;
        buffer_tag0    <= head_tag;
        buffer_word1   <= next_word;
        buffer_status1 <= next_status;
        buffer_tag1    <= next_tag;
      end
      2'd1: begin
        buffer_word0   <= next_word;
        buffer_status0 <= next_status;
        buffer_tag0    <= next_tag;
        buffer_word1   <= read_data;
        buffer_status1 <= read_status;
        buffer_tag1    <= macro_tag;
      end
      default: begin
        buffer_word0   <= read_data;
        buffer_status0 <= read_status;
        buffer_tag0    <= macro_tag;
        buffer_word1   <= read_data;
        buffer_status1 <= read_status;
        buffer_tag1    <= macro_tag;
      end
    endcase
  end

  // ==========================================================================
  // Read-ahead
  // ==========================================================================

  // Each superframe is read as exactly 136 words from its start, then the
  // next start taken by the aligner is used. A realignment ends the frame
  // early, after the words that its compared codewords need.
  assign frame_open     = frame_count < frame_end;
  assign source_pointer = frame_open ? read_pointer : pending_pointer;

  assign issue = reading
              && (frame_open || pending_valid)
              && write_pointer != source_pointer
              && !(next_buffer_count == 2'd2 && next_macro_valid);

  // The read side stops one cycle after a stop or fault, which keeps the
  // fault out of the read pointer's path. A superframe start taken in the
  // cycle of a fault restarts the read there, one cycle late.
  always_ff @(posedge clk) begin
    halt_late   <= halt && !restart;
    follow_late <= halt && follow;
    overflow    <= reading && !halt && !restart && (write_pointer - read_pointer) > UNREAD_MOST;
  end

  assign restart_any     = restart || (halt_late && follow_late);
  assign restart_pointer = restart ? start_pointer : pending_pointer;

  // The status array has its own copy of the read address, so that the
  // macros' address pins stay off its select tree.
  always_ff @(posedge clk) begin
    if (reset || (halt_late && !restart_any)) begin
      reading       <= 1'b0;
      read_enable   <= 1'b0;
      frame_tag     <= 1'b0;
      pending_valid <= 1'b0;
      macro_valid   <= 1'b0;
      buffer_count  <= 2'd0;
    end else if (restart_any) begin
      reading       <= 1'b1;
      read_enable   <= 1'b1;
      read_addr     <= restart_pointer[6:0];
      status_addr   <= restart_pointer[6:0];
      read_pointer  <= restart_pointer + 8'd1;
      frame_count   <= 8'd1;
      frame_end     <= FRAME_WORDS;
      request_tag   <= frame_tag;
      pending_valid <= 1'b0;
      macro_valid   <= 1'b0;
      buffer_count  <= 2'd0;
    end else begin
      read_enable  <= issue;
      macro_valid  <= next_macro_valid;
      buffer_count <= next_buffer_count;

      if (issue) begin
        read_addr    <= source_pointer[6:0];
        status_addr  <= source_pointer[6:0];
        read_pointer <= source_pointer + 8'd1;
        frame_count  <= frame_open ? frame_count + 8'd1 : 8'd1;
        request_tag  <= frame_open ? frame_tag : !frame_tag;
      end

      if (issue && !frame_open) begin
        frame_tag <= !frame_tag;
        frame_end <= FRAME_WORDS;
      end else if (handoff) begin
        frame_end <= handoff_words;
      end

      if (follow || handoff) begin
        pending_valid   <= 1'b1;
        pending_pointer <= start_pointer;
      end else if (issue && !frame_open) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // tag of the word at the register files' outputs, and of the stream left
  always_ff @(posedge clk) begin
    if (read_enable) begin
      macro_tag <= request_tag;
    end

    if (reset) begin
      drop_tag <= 1'b0;
    end else if (handoff) begin
      drop_tag <= frame_tag;
    end
  end

endmodule
