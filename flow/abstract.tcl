# ============================================================================
# abstract.tcl : partition LEF and one corner's Liberty view
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
set views $out/views
file mkdir $views
read_db -hier $out/6_final.odb
source flow/kit.tcl

# The constraints leave set_driving_cell out under SDC_WITHOUT_DRIVERS,
# because the model would count the clock port's driver into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
