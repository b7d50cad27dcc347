// ============================================================================
// fea_lane_delay_line.sv : raw word delay line, lane write, core read
// ============================================================================

module fea_lane_delay_line (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [6:0]   write_addr,
  input  logic [191:0] write_data,
  input  logic [3:0]   write_status,

  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [6:0]   read_addr,
  input  logic [6:0]   status_addr,
  output logic [191:0] read_data,
  output logic [3:0]   read_status
);

  logic [3:0] status_array [128];

  // ==========================================================================
  // Word macros
  // ==========================================================================

  fea_regfile_128x64 u_regfile0 (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0]),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[63:0])
  );

  fea_regfile_128x64 u_regfile1 (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64]),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[127:64])
  );

  fea_regfile_128x64 u_regfile2 (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[191:128]),
    .read_clk     (read_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[191:128])
  );

  // ==========================================================================
  // Status array
  // ==========================================================================

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      status_array[write_addr] <= write_status;
    end
  end

  // The read side takes an entry only after the synchronized write pointer
  // has passed it, so the entry is stable for at least two core cycles.
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_status <= status_array[status_addr];
    end
  end

endmodule
