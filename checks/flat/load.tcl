# ============================================================================
# load.tcl : both levels as one flat design at one corner
# ============================================================================

# The partition's netlist is linked as a module of the top, and each copy
# gets the partition's own extracted parasitics.
set design milarite_fea
set macro_lefs {}
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
source flow/kit.tcl

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design milarite_fea

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == fea_lane" *]
if {[llength $partitions] != 8} {
  error "flat: expected eight partition instances, found [llength $partitions]"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(LANE_SPEF)
}
puts "flat: [llength [get_cells -hierarchical *]] instances at corner $corner"
