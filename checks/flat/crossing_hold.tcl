# ============================================================================
# crossing_hold.tcl : hold budget of paths between the levels, flat
# ============================================================================

source checks/flat/load.tcl

set registers [all_registers -clock core_clk -cells -edge_triggered]
set top_cells {}
set partition_cells {}
foreach cell $registers {
  if {[string match u_lane* [get_full_name $cell]]} {
    lappend partition_cells $cell
  } elseif {![string match fakeram_* [get_property $cell ref_name]]} {
    lappend top_cells $cell
  }
}

proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  error "crossing hold: no clock pin beside [get_full_name $pin]"
}

# Worst hold path of one direction, split into its parts: the launch
# clock's early arrival, the data path, the capture clock's late arrival
# and the hold requirement
proc hold_budget {name launch capture} {
  set paths [find_timing_paths -path_delay min -from $launch -to $capture \
               -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
  if {![llength $paths]} {
    error "crossing hold: no path for $name"
  }
  set worst ""
  set below 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  set start [get_property $worst startpoint]
  set end   [get_property $worst endpoint]
  set launch_clock  [get_property [clock_pin $start] arrival_min_rise]
  set launch_late   [get_property [clock_pin $start] arrival_max_rise]
  set capture_clock [get_property [clock_pin $end] arrival_max_rise]
  set arrival  [get_property $worst arrival]
  set required [get_property $worst required]
  set slack    [get_property $worst slack]
  puts [format "%-28s %6d paths  worst slack %6.1f ps" $name [llength $paths] $slack]
  puts [format "    launch clock, early            %7.1f" $launch_clock]
  puts [format "    launch clock, late (not used)  %7.1f" $launch_late]
  puts [format "    clock-to-output and data path   %7.1f" [expr {$arrival - $launch_clock}]]
  puts [format "    data arrival                    %7.1f" $arrival]
  puts [format "    capture clock, late             %7.1f" $capture_clock]
  puts [format "    hold time, uncertainty, return  %7.1f" [expr {$required - $capture_clock}]]
  puts [format "    required                        %7.1f" $required]
  puts "    [get_full_name $start] -> [get_full_name $end]"
}

puts "crossing hold at corner $corner"
hold_budget "top to partition" $top_cells $partition_cells
hold_budget "partition to top" $partition_cells $top_cells

# Hold buffers of the top's repair, by their names
set count 0
foreach inst [get_cells hold*] {
  incr count
}
puts "crossing hold: $count hold buffers at the top"
