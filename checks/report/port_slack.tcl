# ============================================================================
# port_slack.tcl : worst end of each top port group
# ============================================================================

set design milarite_fea
source flow/$design.tcl
read_db $::env(DB)
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/rc_$design.tcl
read_spef $::env(SPEF)

# The sign-off times with no forecast of its own
set_signoff_aim -off

set groups {
  "truth inputs"     {inputs  {truth_data[*] truth_mask[*] truth_valid truth_start}}
  "command inputs"   {inputs  {cmd_data[*] cmd_valid rec_ready}}
  "record outputs"   {outputs {rec_data[*] rec_valid cmd_ready}}
  "lane raw inputs"  {inputs  {lane_raw*}}
  "lane status"      {inputs  {lane_status*}}
}
set rows 0
foreach {name group} $groups {
  lassign $group direction pattern
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "port slack: no port matches $pattern"
  }
  foreach check {max min} {
    set option [expr {$direction eq "inputs" ? "-from" : "-to"}]
    set path ""
    foreach candidate [find_timing_paths -path_delay $check $option $ports -group_path_count 1 -endpoint_path_count 1] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      error "port slack: no timed path for $name"
    }
    set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts [format "%-16s %-5s %8.1f ps  %s -> %s" $name [expr {$check eq "max" ? "setup" : "hold"}] \
      [get_property $path slack] {*}$ends]
    incr rows
  }
}
puts "port slack: $rows ends at corner $corner in mode $::env(MODE)"
