# ============================================================================
# report_timing.tcl : slow-corner slack, worst paths and area
# ============================================================================

set reports $out/reports
file mkdir $reports
set stage [expr {[info exists report_stage] ? $report_stage : "2_place"}]

report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
report_design_area > $reports/${stage}_area.txt

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 1e9]
set worst_setup [dict create]
set total_setup [dict create]
foreach path_end $path_ends {
  set clock [get_property $path_end endpoint_clock]
  set clock_name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  set slack [get_property $path_end slack]
  if {![dict exists $worst_setup $clock_name] || $slack < [dict get $worst_setup $clock_name]} {
    dict set worst_setup $clock_name $slack
  }
  if {![dict exists $total_setup $clock_name]} {
    dict set total_setup $clock_name 0.0
  }
  if {$slack < 0} {
    dict set total_setup $clock_name [expr {[dict get $total_setup $clock_name] + $slack}]
  }
}

set summary [open $reports/${stage}_summary.txt w]
foreach clock_name [lsort [dict keys $worst_setup]] {
  puts $summary [format "%-12s setup WNS %8.1f ps   TNS %10.1f ps" $clock_name \
    [dict get $worst_setup $clock_name] [dict get $total_setup $clock_name]]
}
puts $summary [format "%-12s hold  WNS %8.1f ps (ideal clocks)" all \
  [get_property [lindex [find_timing_paths -path_delay min] 0] slack]]

# ----------------------------------------------------------------------------
# Worst paths: start, end and logic depth
# ----------------------------------------------------------------------------

set ranked {}
foreach path_end $path_ends {
  lappend ranked [list [get_property $path_end slack] $path_end]
}
puts $summary ""
puts $summary [format "%8s  %5s  %-44s  %s" slack depth start end]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 29] {
  set path_end [lindex $entry 1]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [get_name [get_property $pin instance]]
    }
  }
  set depth [expr {max(0, [llength [lsort -unique $cells]] - 1)}]
  puts $summary [format "%8.1f  %5d  %-44s  %s" [lindex $entry 0] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $summary

set handle [open $reports/${stage}_summary.txt]
puts [read $handle]
close $handle
