// ============================================================================
// fea_command_slice.sv : command pin register beside the pins
// ============================================================================

module fea_command_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        accept_next,
  output logic        packet_valid,
  output logic [63:0] packet_data
);

  logic transfer;

  assign transfer = cmd_valid && cmd_ready;

  // ready and the entry
  // Ready falls in the cycle after a transfer by its own register, since the
  // engine only sees the packet a cycle later; the entry is always taken in
  // the cycle it is valid, because ready was high only with the engine idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready    <= 1'b0;
      packet_valid <= 1'b0;
    end else begin
      cmd_ready    <= accept_next && !packet_valid && !transfer;
      packet_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      packet_data <= cmd_data;
    end
  end

endmodule
