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

# Macros with a typical view only take 10% on their cell delays, as the
# sign-off asks. The top's constraints set it for the log banks alone, and
# the register files' 10% stands only in the partition's constraints, which
# this session does not read.
set typical_macros {}
foreach lib $macro_libs {
  if {![string match *@CORNER@* $lib]} {
    lappend typical_macros [file rootname [file tail $lib]]
  }
}
foreach master $typical_macros {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$master]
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

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------

# The SDC takes its reference at the register nearest the mean clock arrival
# of every register in the session, which here takes in the partitions. The
# top's budgets count from the top's own registers, as in the top's sign-off,
# so every port delay with a reference pin is set again on the top register
# nearest their mean. Macros and clock gates are no sinks. The macros are
# found by their LEF class, since the timer's is_macro is false for them.
proc top_reference {clock} {
  set head "($clock ^) r "
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_lane* $name]} {
      continue
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "flat: no rising $clock arrival at $name"
    }
    lappend times [list $name [expr {($early + $late) / 2}] $early $late]
  }
  if {![llength $times]} {
    error "flat: no top register on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / [llength $times]}]
  set ranked [lmap entry $times {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  return [list {*}[lrange $nearest 1 end] $mean [llength $times]]
}

set written $::env(REPORT_DIR)/port_delays_[pid].sdc
write_sdc -digits 6 $written
set channel [open $written]
set port_delays [lsearch -all -inline -regexp [split [read $channel] "\n"] {^set_(input|output)_delay }]
close $channel
file delete $written

set references [dict create]
set arrivals [dict create]
set moved 0
set outputs 0
foreach line $port_delays {
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock old_pin]} {
    continue
  }
  if {![dict exists $references $clock]} {
    lassign [top_reference $clock] pin arrival early late mean count
    dict set references $clock $pin
    dict set arrivals $clock -min $early
    dict set arrivals $clock -max $late
    puts [format "flat: %s port budgets from %s at %.1f ps (%.1f to %.1f), mean of %d top registers %.1f ps (SDC reference %s)" \
      $clock $pin $arrival $early $late $count $mean $old_pin]
  }
  set pin [dict get $references $clock]

  # The router's timer takes the reference's early arrival for an output's
  # setup and its late one for hold, less reconvergence credit. The top's
  # sign-off takes the late arrival for setup and the early one for hold,
  # which differs by up to 140 ps on the scan clock at SS. Each output
  # delay is therefore set from the clock's edge, less the arrival that the
  # sign-off uses, so that the top's own output paths read as there.
  if {[string match set_output_delay* $line]} {
    if {![regexp {^set_output_delay (\S+) (.*) -reference_pin \[get_pins \{[^\}]+\}\] (.*)$} $line -> value options ports]
        || [regexp -- {-clock_fall|-rise|-fall} $options] || ![regexp -- {-(min|max)} $options side]} {
      error "flat: cannot read the output delay '$line'"
    }
    set value [expr {$value - [dict get $arrivals $clock $side]}]
    set options [string map {" -add_delay" ""} $options]
    eval unset_output_delay -clock [get_clocks $clock] $side $ports
    eval set_output_delay $value $options $ports
    incr outputs
    continue
  }

  if {$old_pin eq $pin} {
    continue
  }
  set command [string map [list " -add_delay" "" "-reference_pin \[get_pins \{$old_pin\}\]" "-reference_pin \[get_pins \{$pin\}\]"] $line]
  eval $command
  incr moved
}

# Every port delay must be kept, each on the top's reference
write_sdc -digits 6 $written
set channel [open $written]
set kept [lsearch -all -inline -regexp [split [read $channel] "\n"] {^set_(input|output)_delay }]
close $channel
file delete $written
if {[llength $kept] != [llength $port_delays]} {
  error "flat: [llength $port_delays] port delays before the new reference, [llength $kept] after"
}
foreach line $kept {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin] \
      && $pin ne [dict get $references $clock]} {
    error "flat: a port delay still counts from $pin"
  }
}
puts "flat: $moved input delays set on the top's reference, $outputs output delays from its arrivals"
