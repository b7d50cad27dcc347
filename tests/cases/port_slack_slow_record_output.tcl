# ============================================================================
# port_slack_slow_record_output.tcl : rec_valid's port buffer 400 ps slow
# ============================================================================

# A bad input for the port slack check: the cell that drives rec_valid gets
# 400 ps of cell delay, so the output misses setup at every corner.
set drivers [get_pins -of_objects [get_nets -of_objects [get_ports rec_valid]] -filter "direction == output"]
if {[llength $drivers] != 1} {
  error "port slack case: rec_valid has [llength $drivers] drivers, one expected"
}
set buffer [get_property [lindex $drivers 0] instance]
foreach input [get_pins -of_objects $buffer -filter "direction == input"] {
  set_assigned_delay -cell -from $input -to [lindex $drivers 0] 400
}
