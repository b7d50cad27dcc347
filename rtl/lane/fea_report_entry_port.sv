// ============================================================================
// fea_report_entry_port.sv : registered two-slot entry port with skid
// ============================================================================

module fea_report_entry_port (
  input  logic        clk,
  input  logic        reset,

  input  logic [1:0]  push_valid,
  input  logic [95:0] push_data,
  output logic        push_ready,
  input  logic [1:0]  push_next_valid,

  output logic [95:0] entry_data,
  output logic [1:0]  entry_valid,
  input  logic        entry_ready,
  output logic [1:0]  entry_next,

  output logic [1:0]  sent_entries,
  output logic        busy
);

  // The FIFO sees only push_ready, a register, so entry_ready reaches no
  // further than the load of the port and skid registers. While the port
  // is held, one more pair lands in the skid register.

  logic [1:0]  skid_valid;
  logic [95:0] skid_data;
  logic        port_free;
  logic        push;
  logic [1:0]  skid_next;

  assign push_ready = ~skid_valid[0];
  assign push       = push_valid[0] & push_ready;
  assign port_free  = ~entry_valid[0] | entry_ready;

  // ==========================================================================
  // Port and skid registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
      skid_valid  <= 2'b00;
    end else if (port_free) begin
      entry_valid <= skid_valid[0] ? skid_valid : (push ? push_valid : 2'b00);
      skid_valid  <= 2'b00;
    end else if (push) begin
      skid_valid  <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid[0]) begin
        entry_data <= skid_data;
      end else if (push) begin
        entry_data <= push_data;
      end
    end else if (push) begin
      skid_data <= push_data;
    end
  end

  // ==========================================================================
  // Slots after a take
  // ==========================================================================

  // The merge grant is registered, so it judges a port whose slots move in
  // this cycle by what the port will hold next: the skid register if full,
  // else the FIFO's next head.
  always_comb begin
    if (port_free) begin
      skid_next = 2'b00;
    end else if (push) begin
      skid_next = push_valid;
    end else begin
      skid_next = skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_next <= 2'b00;
    end else begin
      entry_next <= skid_next[0] ? skid_next : push_next_valid;
    end
  end

  // ==========================================================================
  // Entries sent
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_entries <= 2'd0;
    end else if (entry_valid[0] && entry_ready) begin
      sent_entries <= 2'(entry_valid[0]) + 2'(entry_valid[1]);
    end else begin
      sent_entries <= 2'd0;
    end
  end

  assign busy = entry_valid[0] | skid_valid[0] | (sent_entries != 2'd0);

endmodule
