// ============================================================================
// fea_report_entry_fifo.sv : 32-entry lane entry FIFO with drops
// ============================================================================

module fea_report_entry_fifo (
  input  logic         clk,
  input  logic         reset,

  // entries of the cycle's codewords, slot 0 older
  input  logic [1:0]   has_entry,
  input  logic [1:0]   has_extension,
  input  logic [47:0]  head0,
  input  logic [47:0]  head1,
  input  logic [127:0] error0,
  input  logic [127:0] error1,
  output logic [3:0]   dropped_entries,

  // two entries a cycle towards the entry port
  output logic [1:0]   read_valid,
  output logic [95:0]  read_data,
  input  logic         read_ready,
  output logic [1:0]   next_read_valid,

  output logic         busy
);

  // Eight banks of four rows with one write each: entry i of a cycle goes to
  // bank (write pointer + i) mod 8, so up to eight entries are written at once.

  localparam int DEPTH = 32;
  localparam int BANKS = 8;

  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] fill;

  // ==========================================================================
  // Room and drops
  // ==========================================================================

  logic [2:0] needed0;
  logic [2:0] needed1;
  logic [5:0] room;
  logic       keep0;
  logic       keep1;
  logic [2:0] kept0;
  logic [2:0] kept1;
  logic [3:0] written;

  assign needed0 = has_entry[0] ? (has_extension[0] ? 3'd4 : 3'd1) : 3'd0;
  assign needed1 = has_entry[1] ? (has_extension[1] ? 3'd4 : 3'd1) : 3'd0;
  assign room    = 6'(DEPTH) - fill;
  assign keep0   = 6'(needed0) <= room;
  assign kept0   = keep0 ? needed0 : 3'd0;
  assign keep1   = 6'(needed1) <= room - 6'(kept0);
  assign kept1   = keep1 ? needed1 : 3'd0;
  assign written = 4'(kept0) + 4'(kept1);

  assign dropped_entries = (keep0 ? 4'd0 : 4'(needed0)) + (keep1 ? 4'd0 : 4'(needed1));

  // ==========================================================================
  // Entries of each codeword
  // ==========================================================================

  logic [47:0] entry0 [4];
  logic [47:0] entry1 [4];

  assign entry0[0] = head0;
  assign entry0[1] = {1'b1, 2'd0, error0[44:0]};
  assign entry0[2] = {1'b1, 2'd1, error0[89:45]};
  assign entry0[3] = {1'b1, 2'd2, 7'd0, error0[127:90]};
  assign entry1[0] = head1;
  assign entry1[1] = {1'b1, 2'd0, error1[44:0]};
  assign entry1[2] = {1'b1, 2'd1, error1[89:45]};
  assign entry1[3] = {1'b1, 2'd2, 7'd0, error1[127:90]};

  // ==========================================================================
  // Bank write data
  // ==========================================================================

  // entries in cycle order
  logic [47:0] placed [BANKS];

  always_comb begin
    for (int place = 0; place < BANKS; place++) begin
      if (place < 4 && 3'(place) < kept0) begin
        placed[place] = entry0[place % 4];
      end else begin
        placed[place] = entry1[2'(3'(place) - kept0)];
      end
    end
  end

  // rotated by the write pointer
  logic [47:0] rotated [4][BANKS];

  always_comb begin
    rotated[0] = placed;
    for (int level = 0; level < 3; level++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (write_pointer[level]) begin
          rotated[level+1][bank] = rotated[level][(bank + BANKS - (1 << level)) % BANKS];
        end else begin
          rotated[level+1][bank] = rotated[level][bank];
        end
      end
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [47:0] storage [DEPTH];

  for (genvar address = 0; address < DEPTH; address++) begin : g_row
    logic [4:0] place;

    assign place = 5'(address) - write_pointer;

    always_ff @(posedge clk) begin
      if (place < 5'(written)) begin
        storage[address] <= rotated[3][address % BANKS];
      end
    end
  end

  // ==========================================================================
  // Read side and pointers
  // ==========================================================================

  // Two neighbouring entries always sit in an even and an odd column, so
  // each column needs one 16-way read and the pair is swapped for an odd
  // read pointer.
  logic [3:0]  even_row;
  logic [3:0]  odd_row;
  logic [47:0] even_entry;
  logic [47:0] odd_entry;
  logic [1:0]  taken;
  logic [5:0]  next_fill;

  assign even_row   = read_pointer[4:1] + 4'(read_pointer[0]);
  assign odd_row    = read_pointer[4:1];
  assign even_entry = storage[{even_row, 1'b0}];
  assign odd_entry  = storage[{odd_row, 1'b1}];

  assign read_valid = {fill >= 6'd2, fill != 6'd0};
  assign read_data  = read_pointer[0] ? {even_entry, odd_entry} : {odd_entry, even_entry};
  assign taken      = read_ready ? 2'(read_valid[0]) + 2'(read_valid[1]) : 2'd0;
  assign next_fill  = fill + 6'(written) - 6'(taken);

  assign next_read_valid = {next_fill >= 6'd2, next_fill != 6'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(written);
      read_pointer  <= read_pointer + 5'(taken);
      fill          <= next_fill;
    end
  end

  assign busy = fill != 6'd0;

endmodule
