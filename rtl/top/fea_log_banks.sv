// ============================================================================
// fea_log_banks.sv : ping-pong record banks in four 256x128 RAMs
// ============================================================================

module fea_log_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] record_data,
  input  logic         record_valid,
  output logic         room,
  input  logic         read_ready,
  output logic [255:0] read_data,
  output logic         read_issued,
  output logic         banks_busy
);

  localparam int DEPTH = 256;

  // Admission stops six records early, because after room falls a record can
  // still come from each of the three node levels, the ports, the grant and
  // the write register.
  localparam int IN_FLIGHT = 6;

  logic              write_bank;
  logic [8:0]        write_count;
  logic [8:0]        write_count_next;
  logic [8:0]        drain_count;
  logic [7:0]        read_addr;
  logic              read_bank;
  logic              swap;
  logic              read;
  logic [1:0]        bank_write;
  logic [1:0]        bank_enable;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][255:0] bank_data;
  logic [255:0]      write_data;
  logic              write_valid;

  // Write register beside the RAMs, so that their inputs come from nearby
  // registers and their hold buffers stay off the merge tree's paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      write_data <= record_data;
    end
  end

  // bank control
  assign swap = (drain_count == 9'd0) && (write_count != 9'd0);
  assign read = (drain_count != 9'd0) && read_ready;

  assign write_count_next = swap ? 9'd0 : write_count + 9'(write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank  <= 1'b0;
      write_count <= 9'd0;
      drain_count <= 9'd0;
      read_addr   <= 8'd0;
      room        <= 1'b0;
    end else begin
      write_count <= write_count_next;
      room        <= (write_count_next <= 9'(DEPTH - IN_FLIGHT));
      if (swap) begin
        write_bank  <= ~write_bank;
        drain_count <= write_count + 9'(write_valid);
        read_addr   <= 8'd0;
      end else if (read) begin
        drain_count <= drain_count - 9'd1;
        read_addr   <= read_addr + 8'd1;
      end
    end
  end

  // A record can still wait at the output of a bank that has turned to
  // writing, because a write leaves the RAM read data as it is.
  always_ff @(posedge clk) begin
    if (read) begin
      read_bank <= ~write_bank;
    end
  end

  // RAM ports, written bank and drained bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    assign bank_write[bank]  = (write_bank == 1'(bank));
    assign bank_enable[bank] = bank_write[bank] ? write_valid : read;
    assign bank_addr[bank]   = bank_write[bank] ? write_count[7:0] : read_addr;
  end

  fea_ram_256x128 u_bank0_low (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .addr         (bank_addr[0]),
    .write_data   (write_data[127:0]),
    .read_data    (bank_data[0][127:0])
  );

  fea_ram_256x128 u_bank0_high (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .addr         (bank_addr[0]),
    .write_data   (write_data[255:128]),
    .read_data    (bank_data[0][255:128])
  );

  fea_ram_256x128 u_bank1_low (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .addr         (bank_addr[1]),
    .write_data   (write_data[127:0]),
    .read_data    (bank_data[1][127:0])
  );

  fea_ram_256x128 u_bank1_high (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .addr         (bank_addr[1]),
    .write_data   (write_data[255:128]),
    .read_data    (bank_data[1][255:128])
  );

  assign read_data   = bank_data[read_bank];
  assign read_issued = read;
  assign banks_busy  = write_valid || (write_count != 9'd0) || (drain_count != 9'd0);

endmodule
