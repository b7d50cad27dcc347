# ============================================================================
# flat_timing_slow_command.tcl : cmd_valid's input buffer 400 ps slow
# ============================================================================

# A bad input for flat timing: the first cell behind cmd_valid gets 400 ps
# of cell delay, so that the port path misses setup at the fast corner too.
set loads [get_pins -of_objects [get_nets -of_objects [get_ports cmd_valid]] -filter "direction == input"]
if {[llength $loads] != 1} {
  error "flat timing case: cmd_valid drives [llength $loads] pins, one expected"
}
set buffer [get_property [lindex $loads 0] instance]
foreach output [get_pins -of_objects $buffer -filter "direction == output"] {
  set_assigned_delay -cell -from [lindex $loads 0] -to $output 400
}
