# ============================================================================
# power.tcl : standard-cell power of one level under each activity
# ============================================================================

source flow/$::env(DESIGN).tcl
source flow/kit.tcl

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# A routed level brings its extracted SPEF. A placed one has only its
# placement, so its wires are estimated.
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_def $::env(DEF)
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/rc_$design.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted from $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Power under each activity and instance
# ----------------------------------------------------------------------------

proc report_to_lines {command} {
  set file [file join $::env(OUT_DIR) report_$::design.txt]
  eval $command > $file
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

set output [open $::env(RESULT) w]
puts $output "level $design corner $corner parasitics $parasitics"

# Each activity is a folder with one VCD for each instance, named after
# its scope with dots
foreach {activity folder} $::env(ACTIVITIES) {
  foreach scope $::env(SCOPES) {
    read_vcd -scope $scope [file join $folder [string map {/ .} $scope].vcd]

    set annotated ""
    set unannotated ""
    foreach line [report_to_lines report_activity_annotation] {
      regexp {^\s*vcd\s+(\d+)} $line -> annotated
      regexp {^\s*unannotated\s+(\d+)} $line -> unannotated
    }

    set groups [dict create]
    foreach line [report_to_lines report_power] {
      if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
             $line -> group internal switching leakage total]} {
        dict set groups $group $total
      }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
      if {![dict exists $groups $group]} {
        error "no $group line in the power report of $scope under $activity"
      }
    }
    if {$annotated eq "" || $unannotated eq ""} {
      error "no annotation counts for $scope under $activity"
    }
    puts $output [format "power %s %s sequential %s combinational %s clock %s macro %s total %s annotated %s unannotated %s" \
      $activity $scope [dict get $groups Sequential] [dict get $groups Combinational] \
      [dict get $groups Clock] [dict get $groups Macro] [dict get $groups Total] $annotated $unannotated]
  }
}
close $output
