# ============================================================================
# clock_copies.tcl : core clock by partition copy and crossing paths
# ============================================================================

source checks/flat/load.tcl

proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    error "clock copies: no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc region {name pins insertion_limit skew_limit} {
  set times {}
  foreach pin $pins {
    lappend times [list [get_full_name $pin] [arrival $pin]]
  }
  if {![llength $times]} {
    error "clock copies: region $name has no sinks"
  }
  set times [lsort -real -index 1 $times]
  set early [lindex $times 0]
  set late  [lindex $times end]
  puts [format "REGION %-30s %6d sinks  insertion %6.1f to %6.1f ps (limit %s)  skew %6.1f ps (limit %s)" \
    $name [llength $times] [lindex $early 1] [lindex $late 1] $insertion_limit \
    [expr {[lindex $late 1] - [lindex $early 1]}] $skew_limit]
  puts "       earliest [lindex $early 0]"
  puts "       latest   [lindex $late 0]"
}

puts "clock copies at corner $corner"

# ----------------------------------------------------------------------------
# Partition copies
# ----------------------------------------------------------------------------

set core_registers [all_registers -clock core_clk -clock_pins -edge_triggered]
foreach lane {0 1 2 3 4 5 6 7} {
  set pins {}
  foreach pin $core_registers {
    if {[string match u_lane$lane/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  region "u_lane$lane core registers" $pins 595 -
}

# ----------------------------------------------------------------------------
# Crossing paths
# ----------------------------------------------------------------------------

# The worst core-clock path to each endpoint through a partition's pins.
# A path's skew is its capture clock arrival less its launch clock arrival.
# Paths from or to ports have no second clock pin and are left out, and a
# path found through two partitions counts once.
set crossings [dict create]
foreach lane {0 1 2 3 4 5 6 7} {
  set path_ends [find_timing_paths -through [get_pins u_lane$lane/*] -path_delay max \
    -from [get_clocks core_clk] -to [get_clocks core_clk] \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
      continue
    }
    set launch  [get_pins -of_objects [get_property $start instance] -filter "is_clock"]
    set capture [get_property $path_end endpoint_clock_pin]
    if {[llength $launch] != 1 || $capture eq ""} {
      error "clock copies: no single clock pin at [get_full_name $start] or [get_full_name $end]"
    }
    set launch_inside  [string match u_lane* [get_full_name $launch]]
    set capture_inside [string match u_lane* [get_full_name $capture]]
    set direction [expr {$launch_inside ? ($capture_inside ? "through" : "out") : "into"}]
    dict set crossings [list $direction [get_full_name $launch] [get_full_name $capture]] \
      [expr {[arrival $capture] - [arrival $launch]}]
  }
}

foreach direction {into out through} {
  set found {}
  dict for {key skew} $crossings {
    if {[lindex $key 0] eq $direction} {
      lappend found [list $skew {*}[lrange $key 1 2]]
    }
  }
  set found [lsort -real -index 0 $found]
  if {![llength $found] && $direction eq "through"} {
    puts "CROSSING through       0 paths"
    continue
  }
  if {![llength $found]} {
    error "clock copies: no core-clock path $direction of the partitions"
  }
  set low  [lindex $found 0]
  set high [lindex $found end]
  puts [format "CROSSING %-7s %6d paths  skew %6.1f to %6.1f ps (limit 100)" \
    $direction [llength $found] [lindex $low 0] [lindex $high 0]]
  puts "       lowest   [lindex $low 1] -> [lindex $low 2]"
  puts "       highest  [lindex $high 1] -> [lindex $high 2]"
}
puts "clock copies: done at corner $corner"
