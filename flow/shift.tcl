# ============================================================================
# shift.tcl : scan shift mode repair on the routed database
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
read_db -hier $out/5_route.odb
source flow/kit.tcl
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Both modes are loaded, so that the functional setup slack can be read
# beside the shift hold. The functional mode keeps the corners' own scenes.
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]

# The shift scenes must exist before the shift constraints are read, or the
# port budgets find no scan clock arrival and count from the ideal edge.
set_mode shift
foreach scene_corner $corners {
  set files {}
  foreach lib [get_libs *] {
    set file [get_property $lib filename]
    if {[regexp {_(SS|TT|FF)[_.]} [file tail $file] -> lib_corner] && $lib_corner ne $scene_corner} {
      continue
    }
    lappend files $file
  }
  define_scene shift_$scene_corner -mode shift -liberty [lsort -unique $files]
}
read_sdc -mode shift constraints/${design}_shift.sdc
set_mode shift
set_propagated_clock [all_clocks]

# The functional stages see scan_en as a constant and leave its tree alone;
# here it switches, so its slew is repaired with the shift paths' hold.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
source flow/rc_$design.tcl
set_dont_use $dont_use
source $::env(LAYOUT_HOOKS)/timing_aim.tcl

# ----------------------------------------------------------------------------
# Slack by endpoint
# ----------------------------------------------------------------------------

# Worst slack of each endpoint over the scenes
proc end_slacks {scenes check} {
  set slacks [dict create]
  foreach scene $scenes {
    foreach path_end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max 1e9] {
      set name [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  return $slacks
}

proc summary_line {slacks} {
  set worst ""
  set total 0.0
  set failing 0
  foreach slack [dict values $slacks] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  format "%8.1f ps  TNS %10.1f ps  %5d ends" $worst $total $failing
}

proc slack_summary {} {
  global corners
  set lines [dict create]
  foreach scene_corner $corners {
    dict set lines "func  $scene_corner setup" [summary_line [end_slacks $scene_corner max]]
    dict set lines "func  $scene_corner hold " [summary_line [end_slacks $scene_corner min]]
  }
  foreach scene_corner $corners {
    dict set lines "shift $scene_corner hold " [summary_line [end_slacks shift_$scene_corner min]]
  }
  return $lines
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before [slack_summary]
set setup_corner [lindex $corners 0]
set setup_start [end_slacks $setup_corner max]

# ----------------------------------------------------------------------------
# Scan clock balance
# ----------------------------------------------------------------------------

# At the top the scan clock runs as a buffered wire from its port to the
# clock muxes of the core and of each lane, so in shift mode the trees
# behind them start hundreds of picoseconds apart. Registers behind an early
# mux then see functional inputs late against the scan clock's mean, and
# the hold buffers that this would take cost the functional paths. A chain
# of buffers ahead of each mux's scan input brings the mean arrival of its
# registers to that of the latest mux instead. The functional clocks do not
# pass these cells.
set block [ord::get_db_block]
set scan_clock_delay_cell BUFx2_ASAP7_75t_R
set delay_master [[ord::get_db] findMaster $scan_clock_delay_cell]
set scan_clock_port [$block findBTerm scan_clk]

# Mux scan inputs: the first pins behind the scan clock port that are not
# on a buffer
proc scan_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # Repair may split the net with a pair of inverters as well as buffers
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_clock_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock pins of the edge-triggered registers behind a net, through buffers,
# inverters, clock gates and muxes; partitions and macros are left out
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
      continue
    }
    if {[regexp {^(DLL|DHL)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[register_clock_pins [$output getNet]]
      }
    }
  }
  return $pins
}

# A cell goes in ahead of a load pin. Where the pin's net feeds it alone,
# the driver moves to the new net, which leaves the pin of a kept cell (the
# core clock mux) untouched.
proc insert_ahead {block load cell name} {
  set net [$load getNet]
  set new_net [odb::dbNet_create $block ${name}_in]
  $new_net setSigType [$net getSigType]
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }]
  if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 && [llength $drivers] == 1} {
    set driver [lindex $drivers 0]
    $driver disconnect
    $driver connect $new_net
    [$cell findITerm A] connect $new_net
    [$cell findITerm Y] connect $net
  } else {
    $load disconnect
    $load connect $new_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $new_net
  }
}

# Midway between the early and late rise of the scan clock at a pin
proc scan_clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no scan clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

remove_fillers
set balance_scene shift_[lindex $corners 0]
set mux_inputs {}
if {$scan_clock_port ne "NULL"} {
  set_mode shift
  set mux_inputs [scan_clock_loads [$scan_clock_port getNet]]
}

# Each mux input belongs to the functional clock that its mux passes
# otherwise; registers are counted over all copies of a mux.
proc functional_clock {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  foreach {-> clock} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:} $text] {
    if {$clock ne "scan_clk"} {
      return $clock
    }
  }
  return ""
}

set group_inputs   [dict create]
set group_arrivals [dict create]
foreach input $mux_inputs {
  set mux [$input getInst]
  set output ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set clock [functional_clock "[$mux getName]/[[$output getMTerm] getName]" [lindex $corners 0]]
  if {$clock eq ""} {
    error "scan clock balance: no functional clock passes [$mux getName]"
  }
  dict lappend group_inputs $clock $input
  foreach pin [register_clock_pins [$output getNet]] {
    dict lappend group_arrivals $clock [scan_clock_arrival $pin $balance_scene]
  }
}

set delay_cells 0
if {[dict size $group_arrivals] > 1} {
  set means [dict map {clock arrivals} $group_arrivals {mean $arrivals}]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {clock inputs} $group_inputs {
    if {![dict exists $means $clock]} {
      error "scan clock balance: no register behind the muxes of $clock"
    }

    # All copies of a mux take one input arrival, so that the partition
    # pins behind a copy stay with the registers behind the other
    set pin_names [lmap input $inputs {string cat [[$input getInst] getName] / [[$input getMTerm] getName]}]
    set target [expr {[mean [lmap pin $pin_names {scan_clock_arrival $pin $balance_scene}]] \
      + $latest - [dict get $means $clock]}]

    foreach input $inputs pin_name $pin_names {
      set last_step 0.0
      while {1} {
        set arrival [scan_clock_arrival $pin_name $balance_scene]
        if {$arrival + $last_step / 2.0 >= $target} {
          break
        }
        # One more buffer right ahead of the mux input
        set name scan_clock_delay_$delay_cells
        set cell [odb::dbInst_create $block $delay_master $name]
        set mux_box [[$input getInst] getBBox]
        $cell setLocation [$mux_box xMin] [$mux_box yMin]
        $cell setPlacementStatus PLACED
        insert_ahead $block $input $cell $name
        incr delay_cells
        set last_step [expr {[scan_clock_arrival $pin_name $balance_scene] - $arrival}]
        if {$last_step <= 0} {
          error "scan clock balance: a buffer ahead of $pin_name adds no delay"
        }
      }
    }
    puts [format "scan clock balance: %-10s %2d mux inputs, registers at %6.1f ps, inputs brought to %6.1f ps" \
      $clock [llength $inputs] [dict get $means $clock] $target]
  }
  global_connect
  detailed_placement
  puts "scan clock balance: $delay_cells buffers ahead of [llength $mux_inputs] mux inputs,\
 registers aimed at [format %.1f $latest] ps"
}

# ----------------------------------------------------------------------------
# Ends kept from hold repair
# ----------------------------------------------------------------------------

# A level without a hold margin gets one just under zero here. That ends the
# repair's padding of ends that already meet hold, because every buffer of
# this stage also slows a functional path.
if {$hold_margin <= 0} {
  set hold_margin -0.01
}

# The repair takes the delay for shift hold from any path through its
# buffers, functional setup too. A shift hold end is kept from the repair
# and left open where its functional setup slack at the slow corner cannot
# pay for that delay, because the functional path comes first. A hold
# buffer costs the slow corner about three times its delay at the fast
# corner, and the repair adds whole buffers of about 25 ps there.
set fast_cost   3.0
set buffer_step 25.0
set shift_scenes [lmap scene_corner $corners {string cat shift_ $scene_corner}]
set shift_slack  [dict create]
foreach scene_corner $corners {
  dict set shift_slack $scene_corner [end_slacks shift_$scene_corner min]
}
set setup_now [end_slacks $setup_corner max]

set kept {}
set kept_hold  [dict create]
set kept_setup [dict create]
set hold_ends  [dict create]
dict for {scene_corner slacks} $shift_slack {
  dict for {name slack} $slacks {
    if {$slack >= $hold_margin} {
      continue
    }
    set cost [expr {($hold_margin - $slack) * ($scene_corner eq $setup_corner ? 1.0 : $fast_cost)}]
    if {![dict exists $hold_ends $name] || $cost > [lindex [dict get $hold_ends $name] 0]} {
      dict set hold_ends $name [list $cost $slack]
    }
  }
}

# A latch borrows time, so its functional setup slack reads zero. The
# lockup latches carry only scan data and are never kept.
set_mode shift
dict for {name entry} $hold_ends {
  lassign $entry cost slack
  if {![dict exists $setup_now $name] || [dict get $setup_now $name] >= $cost + $buffer_step} {
    continue
  }
  set port [get_ports -quiet $name]
  set end [expr {[llength $port] ? $port : [get_pins $name]}]
  if {![llength $port] && [regexp {^(DLL|DHL)} [get_property [get_cells -of_objects $end] ref_name]]} {
    continue
  }
  dict set kept_hold  $name $slack
  dict set kept_setup $name [dict get $setup_now $name]
  set_false_path -hold -to $end
  lappend kept $name
}
puts "shift hold: [dict size $hold_ends] ends to repair, [llength $kept] kept for their functional setup"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The cells and nets of functional paths that miss setup at the slow corner,
# and of those into the kept ends, stay as they are through the repair,
# whose moves for limits and for the functional mode's own hold could
# otherwise take from them as well.
set guarded_paths {}
foreach path_end [find_timing_paths -path_delay max -scenes $setup_corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
  if {[get_property $path_end slack] < 0} {
    lappend guarded_paths $path_end
  }
}
foreach name $kept {
  set port [get_ports -quiet $name]
  lappend guarded_paths {*}[find_timing_paths -path_delay max -scenes $setup_corner \
    -to [expr {[llength $port] ? $port : [get_pins $name]}]]
}
set guarded {}
foreach path_end $guarded_paths {
  foreach point [get_property $path_end points] {
    if {[catch {get_property $point pin} pin] || [get_property $pin is_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set net NULL
    }
    foreach object [list [$iterm getInst] $net] {
      if {$object ne "NULL" && ![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend guarded $object
      }
    }
  }
}
puts "shift repair: [llength $guarded] cells and nets of failing or kept functional paths left as they are"

set signal_bottom [lindex [split $signal_layers -] 0]
set signal_top    [lindex [split $signal_layers -] 1]
source $::env(LAYOUT_HOOKS)/routed_repair.tcl

foreach object $guarded {
  $object setDoNotTouch 0
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [slack_summary]
set hold_left [dict filter [end_slacks $shift_scenes min] script {name slack} {expr {$slack < 0}}]

# Functional ends that the stage left worse and missing
set setup_lost {}
dict for {name slack} [end_slacks $setup_corner max] {
  if {[dict exists $setup_start $name] && $slack < 0 && $slack < [dict get $setup_start $name] - 0.5} {
    lappend setup_lost [list $name [dict get $setup_start $name] $slack]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The kept ends carry no hold exception in the constraints; here they stand
# out of the figures after the repair, with their slack from before it.
file mkdir $out/reports
set report [open $out/reports/5_shift_slack.txt w]
puts $report [format "%-18s  %-40s  %s" "" "before the shift repair" "after it, kept ends aside"]
dict for {label line} $before {
  puts $report [format "%-18s  %-40s  %s" $label $line [dict get $after $label]]
}
puts $report ""
puts $report "[llength $setup_lost] functional ends at $setup_corner left missing setup and over 0.5 ps worse:"
puts $report [format "  %10s  %10s  %s" "before" "after" end]
foreach entry [lsort -real -index 2 $setup_lost] {
  lassign $entry name was slack
  puts $report [format "  %10.1f  %10.1f  %s" $was $slack $name]
}
puts $report ""
puts $report "[dict size $hold_left] shift hold ends left missing by the repair:"
puts $report [format "  %10s  %s" "hold (ps)" end]
dict for {name slack} $hold_left {
  puts $report [format "  %10.1f  %s" $slack $name]
}
puts $report ""
puts $report "[llength $kept] shift hold ends kept from the repair, because their functional setup would pay:"
puts $report [format "  %10s  %10s  %s" "hold (ps)" "setup (ps)" end]
foreach name [lsort $kept] {
  puts $report [format "  %10.1f  %10.1f  %s" [dict get $kept_hold $name] [dict get $kept_setup $name] $name]
}
close $report

set handle [open $out/reports/5_shift_slack.txt]
puts [read $handle]
close $handle

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $filler_cells
check_placement
global_connect

write_db  $out/5_shift.odb
write_def $out/5_shift.def
