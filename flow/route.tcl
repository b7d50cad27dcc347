# ============================================================================
# route.tcl : global and detailed routing, fillers
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
read_db -hier $out/3_cts.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/rc_$design.tcl
set_dont_use $dont_use
source $::env(LAYOUT_HOOKS)/timing_aim.tcl

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 50 -verbose

# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick when read. Read before any wire, they picked another
# register than the sign-off does (rec_ready missed by 16.8 ps at the
# sign-off of release 1.4), so they are read again once the wires are known.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repaired cells are legalized and their nets routed again
detailed_placement
check_placement
global_route -congestion_iterations 50 -verbose
repair_antennas
write_db $out/4_groute.odb

estimate_parasitics -global_routing
set report_stage 4_groute
source flow/report_timing.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set signal_bottom [lindex [split $signal_layers -] 0]
set signal_top    [lindex [split $signal_layers -] 1]
detailed_route \
  -bottom_routing_layer $signal_bottom \
  -top_routing_layer    $signal_top \
  -output_drc           $out/reports/5_route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Clock balance on extracted wires
# ----------------------------------------------------------------------------

if {[file exists flow/balance_$design.tcl]} {
  source flow/balance_$design.tcl
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

source $::env(LAYOUT_HOOKS)/routed_repair.tcl

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them.
filler_placement $filler_cells
check_placement
global_connect

write_db  $out/5_route.odb
write_def $out/5_route.def
