# ============================================================================
# shift.tcl : scan shift mode repair on the routed database
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
read_db -hier $out/5_route.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/rc_$design.tcl
set_dont_use $dont_use
source $::env(LAYOUT_HOOKS)/timing_aim.tcl

# The functional stages see scan_en as a constant and leave its tree alone;
# here it switches, so its slew is repaired with the shift paths' hold.
unset_case_analysis [get_ports scan_en]

set signal_bottom [lindex [split $signal_layers -] 0]
set signal_top    [lindex [split $signal_layers -] 1]
remove_fillers
source $::env(LAYOUT_HOOKS)/routed_repair.tcl
filler_placement $filler_cells
check_placement
global_connect

write_db  $out/5_shift.odb
write_def $out/5_shift.def
