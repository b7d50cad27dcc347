# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one mode and corner
# ============================================================================

source checks/flat/load.tcl
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# Worst slack of each path group, over every endpoint
set failures 0
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1e9] {
    set clock [get_property $path_end endpoint_clock]
    set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {![dict size $worst]} {
    error "flat timing: no $kind paths found"
  }
  foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] slack start end
    set state [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} {
      incr failures
    }
    puts [format "%-4s %-5s %-10s %8.1f ps  %s -> %s" $state $kind $group $slack $start $end]
  }
}

# The worst paths in full, for the record
set mode [lindex [split [file rootname [file tail $::env(TOP_SDC)]] _] end]
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(REPORT_DIR)/flat_${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORT_DIR)/flat_${mode}_${corner}_hold.txt

if {$failures} {
  puts "flat timing: FAIL, $failures path groups miss at corner $corner"
  exit 1
}
puts "flat timing: PASS at corner $corner"
