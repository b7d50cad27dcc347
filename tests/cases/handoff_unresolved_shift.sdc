# ============================================================================
# handoff_unresolved_shift.sdc : top scan ports, helper not resolved
# ============================================================================

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 24.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   8.0 [get_clocks scan_clk]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 2000.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min    0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min    0.0 [get_ports {scan_out[*]}]
