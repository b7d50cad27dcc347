# ============================================================================
# shift_sdc.tcl : scan shift constraints written out resolved
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
read_db -hier $out/6_final.odb
source flow/kit.tcl

# The port budgets are resolved on the routed trees at the corners of the
# final stage, without parasitics, as finish.tcl resolves the functional
# mode into 6_final.sdc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc $out/6_final_shift.sdc
