// ============================================================================
// fea_lane_rules.sv : partition rules checked inside the design
// ============================================================================

// These checkers are bound into the lane partition, so they run only in the
// project's own simulations. The sign-off bench never reaches inside the
// design.

// ============================================================================
// Register bus response
// ============================================================================

// A request gets its response exactly six cycles later. The response leaves
// a register with a synchronous reset, so a response due at the first edge
// after core_rst_n is asserted still stands at that edge. From the next edge
// on, no response is given while the reset is held or in the four cycles
// after it, while its synchronizer still holds it, and every other request
// in flight is cancelled.
module fea_register_port_rules (
  input logic core_clk,
  input logic core_rst_n,
  input logic reg_req_valid,
  input logic reg_rsp_valid
);
  localparam int RESPONSE_CYCLES = 6;
  localparam int RESET_TAIL      = 4;

  logic [RESPONSE_CYCLES-1:0] in_flight;
  bit                         in_reset;
  int                         since_reset;
  int                         cancelled;
  int                         responses;
  int                         reset_responses;

  initial begin
    in_flight       = '0;
    in_reset        = 1'b0;
    since_reset     = 0;
    cancelled       = 0;
    responses       = 0;
    reset_responses = 0;
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (!in_reset) begin
        assert (reg_rsp_valid !== 1'b1 || in_flight[RESPONSE_CYCLES-1])
          else $error("%m: reg_rsp_valid high at the first edge of a core reset, no response was due");
        reset_responses = reset_responses + int'(reg_rsp_valid === 1'b1);
        cancelled       = cancelled + $countones(in_flight) - int'(reg_rsp_valid === 1'b1);
      end else begin
        assert (reg_rsp_valid !== 1'b1)
          else $error("%m: reg_rsp_valid high while core_rst_n is low");
      end
      in_reset    = 1'b1;
      in_flight   = '0;
      since_reset = 0;
    end else begin
      in_reset    = 1'b0;
      since_reset = since_reset < RESET_TAIL ? since_reset + 1 : since_reset;
      assert (reg_rsp_valid === in_flight[RESPONSE_CYCLES-1])
        else $error("%m: reg_rsp_valid %b, a response %s due", reg_rsp_valid,
                    in_flight[RESPONSE_CYCLES-1] ? "was" : "was not");
      responses = responses + int'(reg_rsp_valid === 1'b1);
      in_flight = {in_flight[RESPONSE_CYCLES-2:0], reg_req_valid === 1'b1 && since_reset >= RESET_TAIL};
    end
  end

  final begin
    if (cancelled != 0 || reset_responses != 0) begin
      $display("%m: %0d register requests cancelled by a core reset, %0d answered at its first edge, %0d responses",
               cancelled, reset_responses, responses);
    end
  end
endmodule

// ============================================================================
// Superframe start crossing
// ============================================================================

// The held start is taken only in the cycle after the start toggle has
// changed at the output of its two-flop synchronizer, and only while the
// crossing accepts. The model synchronizer samples the same toggle on the
// same clock, so it changes in the same cycle as the real one.
module fea_start_crossing_rules (
  input logic       clk,
  input logic       reset,
  input logic       accept,
  input logic       clear,
  input logic [7:0] lane_start_pointer,
  input logic       lane_start_valid,
  input logic       lane_start_toggle,
  input logic [7:0] start_pointer,
  input logic       start_valid
);
  logic       stage1;
  logic       stage2;
  logic       seen;
  logic       taken;
  logic [7:0] pointer_before;
  logic       valid_before;
  bit         judged;
  int         passed_over;

  initial begin
    judged      = 1'b0;
    passed_over = 0;
  end

  // model synchronizer and the edge's event, on values before the edge
  always @(posedge clk) begin
    taken  = (stage2 !== seen && accept === 1'b1) || reset !== 1'b0 || clear !== 1'b0;
    passed_over = passed_over + int'(judged && stage2 !== seen && accept !== 1'b1);
    seen   = stage2;
    stage2 = stage1;
    stage1 = lane_start_toggle;
  end

  // what the edge left, judged once its registers have settled
  always @(negedge clk) begin
    if (judged && !taken) begin
      assert (start_valid === valid_before)
        else $error("%m: start_valid changed to %b without a start toggle", start_valid);
      assert (start_pointer === pointer_before)
        else $error("%m: start pointer moved to %0d without a start toggle", start_pointer);
    end
    pointer_before = start_pointer;
    valid_before   = start_valid;
    judged         = !$isunknown({stage2, seen, start_valid});
  end

  final begin
    if (passed_over != 0) begin
      $display("%m: %0d start toggles passed over while starts were not accepted", passed_over);
    end
  end
endmodule

// ============================================================================
// Delay line reads
// ============================================================================

// Every register file of the delay line reads only when the read side issues
// a read, and at the read side's address.
module fea_delay_line_read_rules (
  input logic       read_clk,
  input logic       read_enable,
  input logic [6:0] read_addr,
  input logic [2:0] file_enable,
  input logic [6:0] file0_addr,
  input logic [6:0] file1_addr,
  input logic [6:0] file2_addr
);
  logic [6:0] file_addr [3];

  assign file_addr = '{file0_addr, file1_addr, file2_addr};

  // judged once the read side has left its unknown power-up state
  always @(posedge read_clk) begin
    if (!$isunknown(read_enable)) begin
      for (int file = 0; file < 3; file++) begin
        assert (file_enable[file] === read_enable)
          else $error("%m: register file %0d read enable %b, the read side's %b", file, file_enable[file], read_enable);
        assert (read_enable !== 1'b1 || file_addr[file] === read_addr)
          else $error("%m: register file %0d reads address %0d, the read side %0d", file, file_addr[file], read_addr);
      end
    end
  end
endmodule

// ============================================================================
// Binds
// ============================================================================

bind fea_lane fea_register_port_rules u_register_port_rules (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .reg_req_valid (reg_req_valid),
  .reg_rsp_valid (reg_rsp_valid)
);

bind fea_lane_crossing fea_start_crossing_rules u_start_rules (
  .clk                (clk),
  .reset              (reset),
  .accept             (accept),
  .clear              (clear),
  .lane_start_pointer (lane_start_pointer),
  .lane_start_valid   (lane_start_valid),
  .lane_start_toggle  (lane_start_toggle),
  .start_pointer      (start_pointer),
  .start_valid        (start_valid)
);

bind fea_lane_delay_line fea_delay_line_read_rules u_read_rules (
  .read_clk    (read_clk),
  .read_enable (read_enable),
  .read_addr   (read_addr),
  .file_enable ({u_regfile2.read_enable, u_regfile1.read_enable, u_regfile0.read_enable}),
  .file0_addr  (u_regfile0.read_addr),
  .file1_addr  (u_regfile1.read_addr),
  .file2_addr  (u_regfile2.read_addr)
);
