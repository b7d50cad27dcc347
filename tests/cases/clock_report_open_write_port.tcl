# ============================================================================
# clock_report_open_write_port.tcl : one lane 5 write clock left open
# ============================================================================

# A bad input for the clock report: the write clock of one register file in
# lane 5 is taken off its net, so lane_clk5 reaches two write ports.
set pin [get_pins u_lane5/u_delay_line.u_regfile1.u_macro/wclk]
disconnect_pin [get_nets -of_objects $pin] $pin
