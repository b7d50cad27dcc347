# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one mode and corner
# ============================================================================

source checks/flat/load.tcl
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set failures 0

# ----------------------------------------------------------------------------
# Typical-only macros
# ----------------------------------------------------------------------------

# The derates are read back from the constraints that the session holds,
# after the case. For each kind of delay an instance's factor wins over its
# library cell's, and that over the design's. The router writes a factor of
# exactly 1 too, which OpenSTA's write_sdc leaves out.
set written $::env(REPORT_DIR)/derates_[pid].sdc
write_sdc -digits 6 $written
set channel [open $written]
set held [read $channel]
close $channel
file delete $written

set derates [dict create]
proc record_derate {args} {
  global derates
  set kinds {}
  set paths {}
  set edges {}
  set side ""
  set factor ""
  set scope design
  foreach word $args {
    switch -- $word {
      -cell_delay - -cell_check - -net_delay {lappend kinds [string range $word 1 end]}
      -clock - -data {lappend paths [string range $word 1 end]}
      -rise - -fall {lappend edges [string range $word 1 end]}
      -early - -late {set side [string range $word 1 end]}
      default {
        if {$factor eq "" && [string is double -strict $word]} {
          set factor $word
        } elseif {$factor ne "" && [lindex $word 0] in {lib_cell instance net}} {
          set scope $word
        } else {
          error "flat timing: cannot read 'set_timing_derate $args'"
        }
      }
    }
  }
  if {$side eq "" || $factor eq ""} {
    error "flat timing: cannot read 'set_timing_derate $args'"
  }
  if {![llength $kinds]} {
    set kinds {cell_delay net_delay}
  }
  if {![llength $paths]} {
    set paths {clock data}
  }
  if {![llength $edges]} {
    set edges {rise fall}
  }
  set kind [lindex $scope 0]
  set names [expr {$kind eq "design" ? [list ""] : [lindex $scope 1]}]
  foreach name $names {
    if {$kind eq "lib_cell"} {
      set name [lindex [split $name /] end]
    }
    foreach delay $kinds {
      foreach path $paths {
        foreach edge $edges {
          dict set derates [list $kind $name] [list $delay $path $edge $side] $factor
        }
      }
    }
  }
}

# The written constraints are replayed in a bare interpreter that knows only
# the derate and the object commands.
interp create -safe derate_reader
derate_reader alias set_timing_derate record_derate
derate_reader eval {
  proc get_lib_cells {args} {list lib_cell [lindex $args end]}
  proc get_cells {args} {list instance [lindex $args end]}
  proc get_nets {args} {list net [lindex $args end]}
}
set command ""
foreach line [split $held "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_timing_derate\s} $command]} {
    derate_reader eval $command
  }
  set command ""
}
interp delete derate_reader

proc cell_derate {cell master key} {
  global derates
  foreach scope [list [list instance [get_full_name $cell]] [list lib_cell $master] {design {}}] {
    if {[dict exists $derates $scope $key]} {
      return [dict get $derates $scope $key]
    }
  }
  return 1.0
}

set least_early 0.90
set least_late  1.10
foreach master $typical_macros {
  set cells [get_cells -hierarchical -filter "ref_name == $master"]
  if {![llength $cells]} {
    puts "FAIL derate     $master: no instance in the session"
    incr failures
    continue
  }
  set missed 0
  set early_range {}
  set late_range  {}
  foreach cell $cells {
    set early [lmap key {{clock rise} {clock fall} {data rise} {data fall}} {cell_derate $cell $master [list cell_delay {*}$key early]}]
    set late  [lmap key {{clock rise} {clock fall} {data rise} {data fall}} {cell_derate $cell $master [list cell_delay {*}$key late]}]
    set early [tcl::mathfunc::max {*}$early]
    set late  [tcl::mathfunc::min {*}$late]
    lappend early_range $early
    lappend late_range $late
    if {$early > $least_early + 1e-6 || $late < $least_late - 1e-6} {
      puts [format "FAIL derate     %s (%s) early %.3f late %.3f, at least 10%% asked" [get_full_name $cell] $master $early $late]
      incr missed
    }
  }
  set early_range [lsort -real $early_range]
  set late_range  [lsort -real $late_range]
  puts [format "%-4s derate     %-20s %3d instances  cell delays early %.3f to %.3f, late %.3f to %.3f" \
    [expr {$missed ? "FAIL" : "PASS"}] $master [llength $cells] [lindex $early_range 0] [lindex $early_range end] \
    [lindex $late_range 0] [lindex $late_range end]]
  incr failures $missed
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Worst slack of each path group, over every endpoint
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
  puts "flat timing: FAIL, $failures failures at corner $corner"
  exit 1
}
puts "flat timing: PASS at corner $corner"
