# ============================================================================
# port_slack_untimed_output.tcl : no timed path to cmd_ready
# ============================================================================

# A bad input for the port slack check: every path to cmd_ready is made
# false, so its section has no path to report.
set_false_path -to [get_ports cmd_ready]
