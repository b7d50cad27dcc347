// ============================================================================
// register_response_held_in_reset.sv : read return held into core reset
// ============================================================================

// Drives the register port rule alone. A read is sampled at edge e and the
// core reset is asserted between edges e+5 and e+6, in the cycle in which
// the return is on the bus. With +held=1 the return stays high for a second
// edge of the reset, which the rule must reject. With +held=0 it falls at
// the first edge, as a register with a synchronous reset does.
module register_response_held_in_reset;

  logic core_clk;
  logic core_rst_n;
  logic reg_req_valid;
  logic reg_rsp_valid;
  bit   held;

  fea_register_port_rules u_rules (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_req_valid (reg_req_valid),
    .reg_rsp_valid (reg_rsp_valid)
  );

  initial begin
    core_clk = 1'b0;
    forever begin
      #1 core_clk = ~core_clk;
    end
  end

  task automatic next_cycle(int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  initial begin
    held          = $test$plusargs("held=1");
    core_rst_n    = 1'b0;
    reg_req_valid = 1'b0;
    reg_rsp_valid = 1'b0;

    // reset and its tail
    next_cycle(4);
    core_rst_n = 1'b1;
    next_cycle(8);

    // request sampled at edge e, return high from e+5
    reg_req_valid = 1'b1;
    next_cycle(1);
    reg_req_valid = 1'b0;
    next_cycle(5);
    reg_rsp_valid = 1'b1;
    core_rst_n    = 1'b0;
    next_cycle(1);
    reg_rsp_valid = held;
    next_cycle(1);
    reg_rsp_valid = 1'b0;
    next_cycle(4);
    core_rst_n = 1'b1;
    next_cycle(8);
    $display("CASE END held=%0d", held);
    $finish;
  end

endmodule
