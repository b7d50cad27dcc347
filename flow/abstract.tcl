# ============================================================================
# abstract.tcl : partition LEF and one corner's Liberty view
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
set views $out/views
file mkdir $views
read_db -hier $out/2_place.odb
source flow/kit.tcl

# The constraints leave set_driving_cell out under SDC_WITHOUT_DRIVERS,
# because the model would count the clock port's driver into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/rc_$design.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
