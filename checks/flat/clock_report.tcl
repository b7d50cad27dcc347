# ============================================================================
# clock_report.tcl : insertion and skew by clock region, flat
# ============================================================================

source checks/flat/load.tcl
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# Arrival of the rising clock edge at each pin, in ps, from the clock's
# source with the port's driver
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      error "clock report: no clock arrival at [get_full_name $pin]"
    }
    lappend found [list [get_full_name $pin] [expr {$time}]]
  }
  if {![llength $found]} {
    error "clock report: a region has no sinks"
  }
  return $found
}

set failures 0
proc region {name pins insertion_limit skew_limit} {
  global failures
  set times [lsort -real -index 1 [arrivals $pins]]
  set early [lindex $times 0]
  set late  [lindex $times end]
  set skew  [expr {[lindex $late 1] - [lindex $early 1]}]
  set state PASS
  if {$insertion_limit ne "" && [lindex $late 1] > $insertion_limit} {
    set state FAIL
  }
  if {$skew_limit ne "" && $skew > $skew_limit} {
    set state FAIL
  }
  if {$state eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-34s %6d sinks  insertion %6.1f to %6.1f ps (limit %s)  skew %6.1f ps (limit %s)" \
    $state $name [llength $times] [lindex $early 1] [lindex $late 1] \
    [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] $skew [expr {$skew_limit eq "" ? "-" : $skew_limit}]]
  puts "       earliest [lindex $early 0]"
  puts "       latest   [lindex $late 0]"
}

proc in_partition {pins yes} {
  set kept {}
  foreach pin $pins {
    if {[string match u_lane* [get_full_name $pin]] == $yes} {
      lappend kept $pin
    }
  }
  return $kept
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

set core_registers [all_registers -clock core_clk -clock_pins -edge_triggered]
set top_registers  {}
set top_macros     {}
foreach pin [in_partition $core_registers 0] {
  if {[string match fakeram_* [get_property [get_property $pin instance] ref_name]]} {
    lappend top_macros $pin
  } else {
    lappend top_registers $pin
  }
}
set partition_registers [in_partition $core_registers 1]

puts "clock report at corner $corner"
region "top registers"               $top_registers 350 80
region "top macros (log banks)"      $top_macros 350 ""
region "top registers and macros"    [concat $top_registers $top_macros] 350 80
region "partition core registers"    $partition_registers 595 ""
region "core, spread over both levels" [concat $top_registers $top_macros $partition_registers] "" ""

# Skew across levels, path by path: the capturing register's clock arrival
# less the launching register's, on every path between a top register and a
# partition register, in both directions.
proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_property $pin instance]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  error "clock report: no clock pin beside [get_full_name $pin]"
}

proc crossing_skew {name launch capture limit} {
  global failures
  set paths 0
  set worst 0.0
  set worst_path ""
  set low ""
  set high ""
  # Every launching register of each end counts, not only the worst one
  foreach path_end [find_timing_paths -path_delay max -from $launch -to $capture \
                      -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set from [clock_pin [get_property $path_end startpoint]]
    set to   [clock_pin [get_property $path_end endpoint]]
    set skew [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}]
    incr paths
    if {$low eq "" || $skew < $low} {
      set low $skew
    }
    if {$high eq "" || $skew > $high} {
      set high $skew
    }
    if {abs($skew) >= abs($worst)} {
      set worst $skew
      set worst_path "[get_full_name $from] -> [get_full_name $to]"
    }
  }
  if {!$paths} {
    error "clock report: no path for $name"
  }
  set state [expr {abs($worst) > $limit ? "FAIL" : "PASS"}]
  if {$state eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s %-34s %6d paths  skew %6.1f to %6.1f ps (limit %s)" $state $name $paths $low $high $limit]
  puts "       worst    $worst_path"
}

set top_cells       [lmap pin [concat $top_registers $top_macros] {get_property $pin instance}]
set partition_cells [lmap pin $partition_registers {get_property $pin instance}]
crossing_skew "core, top to partition paths"  $top_cells $partition_cells 100
crossing_skew "core, partition to top paths"  $partition_cells $top_cells 100

# Write ports of the delay line's register files. Their Liberty has no arc
# out of wclk, so the timer does not count them among the registers, and
# they are found by master and by the clock that reaches them instead.
set regfile_cells [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]

proc write_ports {lane clock} {
  global regfile_cells
  set ports {}
  foreach cell $regfile_cells {
    if {![string match u_lane$lane/* [get_full_name $cell]]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "name == wclk"]
    if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      lappend ports $pin
    }
  }
  return $ports
}

set ports_per_lane 3
foreach lane {0 1 2 3 4 5 6 7} {
  set clock lane_clk$lane
  set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
  set ports [write_ports $lane $clock]
  if {[llength $ports] < $ports_per_lane} {
    incr failures
    puts [format "FAIL %-34s %6d write ports (at least %d)" "$clock region" [llength $ports] $ports_per_lane]
  }
  region "$clock sinks and write ports" [concat $sinks $ports] 595 100
  if {[llength $ports]} {
    region "$clock write ports" $ports "" ""
  }
  region "$clock raw port registers" [get_pins "g_lane\\\[$lane\\\].u_port.raw_q*/CLK"] "" ""
}

# The trunk's arrivals at the partitions' lane gates
region "core trunk at the lane gates" [get_pins u_lane*/u_core_gate.u_icg/CLK] "" 25

if {$failures} {
  puts "clock report: FAIL, $failures regions outside their limits at corner $corner"
  exit 1
}
puts "clock report: PASS at corner $corner"
