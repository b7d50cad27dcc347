# ============================================================================
# clock_report_late_gate.tcl : one lane gate's clock 40 ps late
# ============================================================================

# A bad input for the clock report: the pair node's buffer for partition 3 is
# given 60 ps of cell delay so that its lane gate falls outside the 25 ps window.
set_assigned_delay -cell -from [get_pins clk_trunk_l2_1_1/A] -to [get_pins clk_trunk_l2_1_1/Y] 60
