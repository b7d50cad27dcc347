# ============================================================================
# load.tcl : both levels as one flat design at one corner
# ============================================================================

# The partition's netlist is linked as a module of the top, and each copy
# gets the partition's own extracted parasitics.
set design milarite_fea
set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                     $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]
source flow/kit.tcl

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier milarite_fea

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Each partition's crossings from its lane clock into the core clock keep
# the bound that the partition's own constraints give them; the top's
# constraints see no such path, because the partition is a block there.
if {[llength [get_clocks -quiet core_clk]]} {
  foreach lane {0 1 2 3 4 5 6 7} {
    set_max_delay 800.0 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  }
}

# In shift mode the held crossing data of each partition keep the hold
# exception of the partition's shift constraints. The top's constraints see
# the partition as a block and cannot name them.
if {[llength [get_clocks -quiet scan_clk]]} {
  foreach lane {0 1 2 3 4 5 6 7} {
    set_false_path -hold -to [get_pins [list \
      u_lane$lane/u_crossing.start_pointer*/D \
      u_lane$lane/u_crossing.start_valid*/D \
      u_lane$lane/u_delay_line.read_status*/D]]
  }
}

read_spef $::env(TOP_SPEF)
foreach lane {0 1 2 3 4 5 6 7} {
  if {![llength [get_cells u_lane$lane/*]]} {
    error "flat: partition u_lane$lane has no cells"
  }
  read_spef -path u_lane$lane $::env(LANE_SPEF)
}
report_parasitic_annotation
puts "flat: [llength [get_cells -hierarchical *]] instances at corner $corner"
