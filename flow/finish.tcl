# ============================================================================
# finish.tcl : final database, netlist, parasitics and reports
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
read_db -hier $out/5_recover.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/rc_$design.tcl

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The DEF is written ahead of extraction, which drops the router's patches
write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v
write_verilog -include_pwr_gnd $out/6_final_pg.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
write_sdc  $out/6_final.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_stage 6_final
source flow/report_timing.tcl
report_clock_skew    > $out/reports/6_final_skew.txt
report_clock_latency > $out/reports/6_final_latency.txt
