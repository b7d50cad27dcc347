# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# gatesyn tools/synth.tcl TOP OUT_DIR SDC BLACKBOX RTL_FILES..
# BLACKBOX is a module left as an instance, or "-" for none.
lassign $argv top out_dir sdc_file blackbox
set rtl_files [lrange $argv 4 end]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The Makefile names the slow-corner Liberty, macros last, and the LEFs.
read_liberty {*}$::env(SYNTH_LIBERTY)
read_lef {*}$::env(SYNTH_LEF)
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The platform's bars, plus scan flops and clock gates, which come later or
# from the RTL. DFFHQx4 has no scan twin, so the scan swap could not take it.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4_*
  DFFLQx4_*
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# Registers keep their names and polarity, so that the sign-off RTL check
# and the equivalence job can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

if {$blackbox ne "-"} {
  read_rtl -top $top -blackbox $blackbox {*}$rtl_files
} else {
  read_rtl -top $top {*}$rtl_files
}

read_sdc -read_dir /opt/signoff $sdc_file

# Layout loses time the estimate does not see: 5% more late derate here.
set_timing_derate -late 1.10

# Instantiated clock gates and clock muxes stay, also where an enable or a
# select is constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
set clock_muxes [get_cells -hierarchical -filter {ref_name == AO22x2_ASAP7_75t_SL}]
if {[llength $clock_muxes]} {
  set_dont_touch $clock_muxes
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
write_netlist $out_dir/netlist.v
