# ============================================================================
# port_slack.tcl : worst end of each top port group
# ============================================================================

set design milarite_fea
set mode   $::env(MODE)
source flow/$design.tcl
source flow/kit.tcl

# The final DEF, as the sign-off reads it. The database would bring back the
# layout steps' own timing settings.
read_def $::env(DEF)
source $platform/setRC.tcl
source flow/rc_$design.tcl
read_spef $::env(SPEF)

# The SDC takes its port reference at the register nearest the mean clock
# arrival, so it is read once the extracted wires are in, as in the
# sign-off. Read ahead of the SPEF, it takes the register from arrivals
# without wires.
set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# ----------------------------------------------------------------------------
# Port references
# ----------------------------------------------------------------------------

set written $::env(REPORT_DIR)/port_delays_${mode}_${corner}.sdc
write_sdc -digits 6 $written
set channel [open $written]
set references {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction pin]} {
    dict set references $pin 1
  }
}
close $channel
set failures 0
if {![dict size $references]} {
  puts "FAIL reference       no port delay counts from a register"
  incr failures
}
foreach pin [dict keys $references] {
  with_output_to_variable text [list report_arrival -digits 1 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "FAIL reference       $pin: no rising core_clk arrival"
    incr failures
    continue
  }
  puts [format "reference  %-48s early %6.1f ps  late %6.1f ps" $pin $early $late]
}

# ----------------------------------------------------------------------------
# Worst ends
# ----------------------------------------------------------------------------

# Outputs take the router's timer as it is: the reference stands for the
# neighbour's capturing clock, so its early arrival sets setup and its late
# one hold, with the common path returned. The sign-off takes it the other
# way round.
set groups {
  "truth inputs"    inputs  {truth_data[*] truth_mask[*] truth_valid truth_start}
  "command inputs"  inputs  {cmd_data[*] cmd_valid rec_ready}
  "rec_data"        outputs {rec_data[*]}
  "rec_valid"       outputs {rec_valid}
  "cmd_ready"       outputs {cmd_ready}
  "lane raw inputs" inputs  {lane_raw*}
  "lane status"     inputs  {lane_status*}
}

set rows 0
set paths_file $::env(REPORT_DIR)/port_paths_${mode}_${corner}.txt
file delete $paths_file
foreach {name direction pattern} $groups {
  set ports [get_ports -quiet $pattern]
  foreach check {max min} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    incr rows
    if {![llength $ports]} {
      puts [format "FAIL %-16s %-5s no port matches %s" $name $kind $pattern]
      incr failures
      continue
    }
    set option [expr {$direction eq "inputs" ? "-from" : "-to"}]
    set path ""
    foreach candidate [find_timing_paths -path_delay $check $option $ports -group_path_count 1 -endpoint_path_count 1] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
      }
    }
    if {$path eq ""} {
      puts [format "FAIL %-16s %-5s no timed path" $name $kind]
      incr failures
      continue
    }
    set slack [get_property $path slack]
    set from  [get_property $path startpoint]
    set to    [get_property $path endpoint]
    set start [get_full_name $from]
    set end   [get_full_name $to]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      puts [format "FAIL %-16s %-5s slack '%s' not read  %s -> %s" $name $kind $slack $start $end]
      incr failures
      continue
    }
    set state PASS
    if {$slack < 0} {
      set state FAIL
      incr failures
    }
    puts [format "%-4s %-16s %-5s %8.1f ps  %s -> %s" $state $name $kind $slack $start $end]
    report_checks -path_delay $check -from $from -to $to -format full_clock_expanded \
      -fields {slew capacitance input_pin} -digits 1 >> $paths_file
  }
}

if {$failures} {
  puts "port slack: FAIL, $failures of $rows rows at corner $corner in mode $mode"
  exit 1
}
puts "port slack: PASS, $rows rows at corner $corner in mode $mode"
