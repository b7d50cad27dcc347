# ============================================================================
# partition_arrivals.tcl : core clock arrivals at the partition's registers
# ============================================================================

set design fea_lane
source flow/$design.tcl
read_db $::env(DB)
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# At the top the pin is driven by the trunk's pair node, not by the
# constraints' driving cell
if {[info exists ::env(PIN_DRIVER)]} {
  set_driving_cell -lib_cell $::env(PIN_DRIVER) -pin Y [get_ports core_clk]
}
source $platform/setRC.tcl
source flow/rc_$design.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# First registers of the inputs and last registers of the outputs, as the
# timer traces them in the functional mode
set port_registers [dict create]
foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 1e9] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_registers [get_name [get_property $pin instance]] input
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1000000 \
                    -endpoint_path_count 64 -unique_paths_to_endpoint -slack_max 1e9] {
  set pin [get_property $path_end startpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_registers [get_name [get_property $pin instance]] output
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc late_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return ""
  }
  return $late
}

proc summary {label values} {
  if {![llength $values]} {
    return [format "%-28s no registers" $label]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  format "%-28s %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f" $label [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

set clock_pins [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"]
foreach derate {1.05 1.00} {
  set_timing_derate -early [expr {2.0 - $derate}]
  set_timing_derate -late  $derate
  set all_values {}
  set port_values {}
  set input_values {}
  set output_values {}
  set rows {}
  foreach pin $clock_pins {
    set value [late_arrival $pin core_clk]
    if {$value eq ""} {
      continue
    }
    lappend all_values $value
    set inst [get_name [get_property $pin instance]]
    if {[dict exists $port_registers $inst]} {
      lappend port_values $value
      lappend [dict get $port_registers $inst]_values $value
      lappend rows [list $value [dict get $port_registers $inst] [get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all_values] / double([llength $all_values])}]
  puts "core_clk at SS, late derate $derate, from the core_clk pin[expr {[info exists ::env(PIN_DRIVER)] ? " driven by $::env(PIN_DRIVER)" : ""}]:"
  puts "  [summary {every register} $all_values]"
  puts "  [summary {port registers} $port_values]"
  puts "  [summary {input registers} $input_values]"
  puts "  [summary {output registers} $output_values]"
  set offsets [lmap value $port_values {expr {$value - $mean}}]
  if {[llength $offsets]} {
    puts [format "  port registers against the mean: %+.1f to %+.1f ps" \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  if {[info exists ::env(LIST)] && $derate == 1.00} {
    foreach row [lsort -real -index 0 $rows] {
      puts [format "    %7.1f %+6.1f  %-6s  %s" [lindex $row 0] [expr {[lindex $row 0] - $mean}] \
        [lindex $row 1] [lindex $row 2]]
    }
  }
}
