// ============================================================================
// power_window.sv : net activity of the testbench's DUT in a window
// ============================================================================

`timescale 1ns/1ps

// A second top beside milarite_fea_tb. The dump holds the nets of the top
// and of each partition, without the cells' insides, and the run ends with
// the window so that the activity is averaged over the window alone.
module power_window;

  string vcd;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd) || !$value$plusargs("from_ns=%f", from_ns)
        || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("FAIL power window: +vcd, +from_ns and +to_ns are needed, from before to");
      $fatal(1, "power window not set");
    end
    #(from_ns);
    $display("power window: %0.1f to %0.1f ns into %s", from_ns, to_ns, vcd);
    $dumpfile(vcd);
    $dumpvars(1, milarite_fea_tb.dut);
    $dumpvars(1, milarite_fea_tb.dut.u_lane0);
    $dumpvars(1, milarite_fea_tb.dut.u_lane1);
    $dumpvars(1, milarite_fea_tb.dut.u_lane2);
    $dumpvars(1, milarite_fea_tb.dut.u_lane3);
    $dumpvars(1, milarite_fea_tb.dut.u_lane4);
    $dumpvars(1, milarite_fea_tb.dut.u_lane5);
    $dumpvars(1, milarite_fea_tb.dut.u_lane6);
    $dumpvars(1, milarite_fea_tb.dut.u_lane7);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER WINDOW DONE");
    $finish;
  end

endmodule
