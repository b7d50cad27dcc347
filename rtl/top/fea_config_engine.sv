// ============================================================================
// fea_config_engine.sv : configuration packets, top registers, lane bus
// ============================================================================

module fea_config_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             packet_valid,
  input  logic [63:0]      packet_data,
  output logic             accept_next,
  output logic [7:0]       enable_mask,
  output logic [7:0]       lane_enable,
  output logic [7:0]       reg_req_valid,
  output logic             reg_req_write,
  output logic [7:0]       reg_req_addr,
  output logic [31:0]      reg_req_wdata,
  input  logic [7:0]       reg_rsp_valid,
  input  logic [7:0][31:0] reg_rsp_rdata,
  input  logic [7:0]       lane_active,
  input  logic             entries_held,
  input  logic             record_sent,
  output logic             response_pending,
  output logic [63:0]      response_packet,
  output logic [1:0]       response_status,
  output logic [31:0]      response_rdata,
  input  logic             response_taken
);

  localparam logic [3:0]  OP_WRITE   = 4'd1;
  localparam logic [3:0]  OP_READ    = 4'd2;
  localparam logic [3:0]  TARGET_TOP = 4'd15;
  localparam logic [31:0] BLOCK_ID   = 32'h4D46_4541;

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_LANE_ENABLE  = 8'h01;
  localparam logic [7:0]  ADDR_STATUS       = 8'h02;
  localparam logic [7:0]  ADDR_RECORDS_LOW  = 8'h04;
  localparam logic [7:0]  ADDR_RECORDS_HIGH = 8'h05;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    LANE_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [63:0] packet;
  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [1:0]  status;
  logic        top_read;
  logic        top_write;
  logic        lane_access;
  logic [31:0] top_rdata;
  logic        record_taken;
  logic [47:0] records_sent;
  logic [15:0] snapshot;

  // packet fields
  assign opcode     = packet[63:60];
  assign target     = packet[59:56];
  assign address    = packet[47:40];
  assign write_data = packet[31:0];

  // packet decode
  // An unknown opcode is reported ahead of an unknown target.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      if ((opcode != OP_WRITE) && (opcode != OP_READ)) begin
        status <= 2'd2;
      end else if (target[3] && (target != TARGET_TOP)) begin
        status <= 2'd1;
      end else begin
        status <= 2'd0;
      end
      top_read    <= (opcode == OP_READ) && (target == TARGET_TOP);
      top_write   <= (opcode == OP_WRITE) && (target == TARGET_TOP);
      lane_access <= ((opcode == OP_WRITE) || (opcode == OP_READ)) && !target[3];
    end
  end

  // packet sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (packet_valid) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        state_next = ACCESS;
      end
      ACCESS: begin
        state_next = lane_access ? LANE_WAIT : RESPOND;
      end
      LANE_WAIT: begin
        if (reg_rsp_valid[target[2:0]]) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (response_taken) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The command slice adds its own entry to this before it raises ready.
  assign accept_next = (state == IDLE) || ((state == RESPOND) && response_taken);

  // Every entry offered while idle is loaded, and the one taken is kept.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      packet <= packet_data;
    end
  end

  // top register reads
  always_comb begin
    case (address)
      ADDR_ID:           top_rdata = BLOCK_ID;
      ADDR_LANE_ENABLE:  top_rdata = {24'd0, enable_mask};
      ADDR_STATUS:       top_rdata = {23'd0, entries_held, lane_active};
      ADDR_RECORDS_LOW:  top_rdata = records_sent[31:0];
      ADDR_RECORDS_HIGH: top_rdata = {16'd0, snapshot};
      default:           top_rdata = 32'd0;
    endcase
  end

  // response data
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      response_rdata <= top_read ? top_rdata : 32'd0;
    end else if (state == LANE_WAIT) begin
      response_rdata <= reg_rsp_rdata[target[2:0]];
    end
  end

  // top register writes and the snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_mask <= 8'd0;
    end else if ((state == ACCESS) && top_write && (address == ADDR_LANE_ENABLE)) begin
      enable_mask <= write_data[7:0];
    end
  end

  // The snapshot keeps its value through a core reset, so it has no reset.
  always_ff @(posedge clk) begin
    if ((state == ACCESS) && top_read && (address == ADDR_RECORDS_LOW)) begin
      snapshot <= records_sent[47:32];
    end
  end

  // entry records taken
  // The count lags rec_* by a cycle, so top registers are read in ACCESS, two
  // cycles after the packet, to include a record taken with the packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_taken <= 1'b0;
      records_sent <= 48'd0;
    end else begin
      record_taken <= record_sent;
      if (record_taken) begin
        records_sent <= records_sent + 48'd1;
      end
    end
  end

  // lane enables and register bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable   <= 8'd0;
      reg_req_valid <= 8'd0;
    end else begin
      lane_enable   <= enable_mask;
      reg_req_valid <= ((state == ACCESS) && lane_access) ? (8'd1 << target[2:0]) : 8'd0;
    end
  end

  assign reg_req_write = (opcode == OP_WRITE);
  assign reg_req_addr  = address;
  assign reg_req_wdata = write_data;

  // response
  assign response_pending = (state == RESPOND);
  assign response_packet  = packet;
  assign response_status  = status;

endmodule
