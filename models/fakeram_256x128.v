// ============================================================================
// fakeram_256x128.v : behavioural model of the 256x128 RAM
// ============================================================================

// Pins as in the macro's LEF and Liberty. A write replaces the word; a read
// updates rd_out only when ce_in is high and we_in is low, and holds it
// otherwise.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
