# ============================================================================
# cts.tcl : clock trees, timing repair at both corners
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
read_db -hier $out/2_place.odb
source flow/kit.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/rc_$design.tcl
set_dont_use $dont_use
source $::env(LAYOUT_HOOKS)/timing_aim.tcl

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock gates move to SLVT, since each nested gate adds its delay to every
# register behind it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+)_ASAP7_75t_R$} $master_name -> gate]} {
    $inst swapMaster [[ord::get_db] findMaster ${gate}_ASAP7_75t_SL]
  }
}

# Level-specific structure (the top's trunk, planned trees) comes before
# the stock trees
if {[file exists flow/trunk_$design.tcl]} {
  source flow/trunk_$design.tcl
}
if {[info exists planned_tree] && $planned_tree} {
  source flow/tree_$design.tcl
}

clock_tree_synthesis \
  -root_buf             $cts_root_buffer \
  -buf_list             $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -max_skew             $cts_max_skew \
  -max_slew             $cts_max_slew \
  {*}$cts_extra_args
set_propagated_clock [all_clocks]

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Hold waits for the global routes: on estimated wires it padded paths that
# then missed setup, and most of that padding proved unneeded once routed.
detailed_placement
check_placement

write_db  $out/3_cts.odb
write_def $out/3_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 3_cts
source flow/report_timing.tcl
report_clock_skew > $out/reports/3_cts_skew.txt
report_clock_latency > $out/reports/3_cts_latency.txt
