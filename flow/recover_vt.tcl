# ============================================================================
# recover_vt.tcl : SLVT cells traded for slower twins after routing
# ============================================================================

source flow/$::env(DESIGN).tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Slack in ps that a swap may not take an end below, where the end had more
set vt_setup_margin    5.0
set vt_hold_margin     10.0

# Largest move in ps of a register clock pin's arrival, which a register's
# own clock pin load can cause on its leaf net
set vt_clock_shift     0.5

# Share of SLVT cells in percent at which the swaps stop; 0 swaps wherever
# the slack allows. Every swap costs a timing update, so a level's settings
# can name a target to bound the run time.
if {![info exists vt_target_share]} {
  set vt_target_share  0
}

# Twins in the order they are tried, slowest first
set vt_twins           {R L}

# Ends that already missed before the stage may lose this much, in ps. At
# the top, 136 such ends lost 0.1 to 1.7 ps that no swap in their fan-in
# accounted for, on the router's coupling allowance.
if {![info exists vt_failing_loss]} {
  set vt_failing_loss  0.0
}

# Masters that keep their threshold whatever their slack
set vt_keep_masters    {ICG* CKINV* TAPCELL* FILLER* DECAP*}

# Cells between a port and the first registers keep their threshold, so
# that a partition's timing views and the budgets at its ports still hold.
set vt_keep_port_paths 1

# Slack changes below this many ps count as none. A register's clock pin
# load moves its leaf's arrival by hundredths of a ps, and with it the hold
# slack of its neighbours.
set vt_slack_noise     0.05

set out $::env(OUT)
set start_time [clock seconds]
read_db -hier $out/5_shift.odb

# A level whose share is well under the limit passes its database on
if {![info exists vt_recovery] || !$vt_recovery} {
  puts "vt recovery: off for $design"
  write_db $out/5_recover.odb
  exit
}
source flow/kit.tcl
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]

# The shift scenes must exist before the shift constraints are read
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
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
source flow/rc_$design.tcl
source $::env(LAYOUT_HOOKS)/timing_aim.tcl

# The swaps change no wire, so one extraction serves the whole stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_recover_vt.spef
read_spef  $out/5_recover_vt.spef
file delete $out/5_recover_vt.spef

set scenes {}
foreach scene_corner $corners {
  lappend scenes $scene_corner shift_$scene_corner
}

# ----------------------------------------------------------------------------
# Slack by endpoint
# ----------------------------------------------------------------------------

set end_pins [dict create]
proc end_slacks {scene check} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $check -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 1e9] {
    set end [get_property $path_end endpoint]
    set name [get_full_name $end]
    set slack [get_property $path_end slack]
    dict set ::end_pins $name $end
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc all_end_slacks {} {
  global scenes
  set all [dict create]
  foreach scene $scenes {
    foreach check {max min} {
      dict set all "$scene $check" [end_slacks $scene $check]
    }
  }
  return $all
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
  if {$worst eq ""} {
    return [format "%10s  %12s  %6s" - - 0]
  }
  format "%10.1f  %12.1f  %6d" $worst $total $failing
}

# Ends that the swaps took below their floor, with the slack before and after
proc lost_ends {before after} {
  global vt_setup_margin vt_hold_margin vt_slack_noise vt_failing_loss
  set lost {}
  dict for {key slacks} $before {
    set margin [expr {[lindex $key 1] eq "max" ? $vt_setup_margin : $vt_hold_margin}]
    set now [dict get $after $key]
    dict for {name slack} $slacks {
      if {![dict exists $now $name]} {
        continue
      }
      set floor [expr {min($slack, $margin) - $vt_slack_noise}]
      if {$slack < 0} {
        set floor [expr {$floor - $vt_failing_loss}]
      }
      if {[dict get $now $name] < $floor} {
        lappend lost [list $key $name $slack [dict get $now $name]]
      }
    }
  }
  return $lost
}

# ----------------------------------------------------------------------------
# Counts by threshold
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc vt_counts {block} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc slvt_share {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}
}

set counts_before [vt_counts $block]
set slack_before  [all_end_slacks]
puts [format "slvt share before: %.2f%% (%s)" [slvt_share $counts_before] $counts_before]

# ----------------------------------------------------------------------------
# Cells that keep their threshold
# ----------------------------------------------------------------------------

# The database escapes brackets in names and the timer does not, so cells
# are keyed by their database names and reached through the database.
proc sta_inst {inst} {
  sta::db_inst_to_sta $inst
}

proc is_sequential {inst} {
  get_property [sta_inst $inst] is_sequential
}

# Clock cells of both modes: any cell that passes a clock on, by the timer's
# clock network or by the net's own type
set clock_cells [dict create]
foreach mode {func shift} {
  set_mode $mode
  foreach pin [get_pins -hierarchical -quiet -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} {
      dict set clock_cells [[sta::sta_to_db_inst [get_property $pin instance]] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

# Combinational cells from the input ports forward and from the output
# ports back, up to the registers
proc port_cone {nets direction} {
  set cells [dict create]
  set out_side [expr {$direction eq "forward"}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if {$out_side ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $cells $name] || [[$inst getMaster] isBlock] || [is_sequential $inst]} {
        continue
      }
      dict set cells $name 1
      foreach next [$inst getITerms] {
        if {($out_side ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $cells
}

set port_cells [dict create]
if {$vt_keep_port_paths} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } else {
      lappend outputs $net
    }
  }
  set port_cells [dict merge [port_cone $inputs forward] [port_cone $outputs backward]]
}

# ----------------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------------

# A twin must have the same outline and the same pin shapes, so that the
# routed wires still land on its pins.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

set twin_cache [dict create]
proc twins_of {master_name} {
  global twin_cache vt_twins
  if {[dict exists $twin_cache $master_name]} {
    return [dict get $twin_cache $master_name]
  }
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set base [string range $master_name 0 end-3]
  set twins {}
  foreach vt $vt_twins {
    set twin [$db findMaster ${base}_$vt]
    if {$twin eq "NULL" || ![llength [get_lib_cells -quiet */${base}_$vt]]} {
      continue
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
        || [pin_shapes $twin] ne [pin_shapes $master]} {
      continue
    }
    lappend twins ${base}_$vt
  }
  dict set twin_cache $master_name $twins
  return $twins
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

set kept [dict create clock 0 dont_touch 0 master 0 port_path 0 no_twin 0 slack 0 target 0]
set candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master_name] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $vt_keep_masters {
    if {[string match $pattern $master_name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    dict incr kept master
  } elseif {[dict exists $clock_cells $name]} {
    dict incr kept clock
  } elseif {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
  } elseif {[dict exists $port_cells $name]} {
    dict incr kept port_path
  } elseif {![llength [twins_of $master_name]]} {
    dict incr kept no_twin
  } else {
    lappend candidates $inst
  }
}
puts "vt recovery: [llength $candidates] candidates; kept: $kept"

# ----------------------------------------------------------------------------
# Floors
# ----------------------------------------------------------------------------

# Pins whose slack a swap can move: the cell's own, the outputs that drive
# its inputs, whose load changes with the twin's pin capacitance, and the
# outputs of the cells it drives. The timer keeps one slew per pin, the
# worst over its arcs, so a slower input slew reaches every path through
# such a cell, also those that do not pass the swapped one. Register clock
# pins are listed apart, for their arrival.
proc watched_pins {inst} {
  set pins {}
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    lappend pins $pin
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $output]
          }
        }
      }
      continue
    }
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [$driver getInst] ne $inst} {
        lappend pins [sta::db_to_sta_pin $driver]
      }
    }
  }
  list $pins $clock_pins
}

proc pin_slacks {pins} {
  lmap pin $pins {list [get_property $pin slack_max] [get_property $pin slack_min]}
}

proc clock_arrivals {pins} {
  lmap pin $pins {list [get_property $pin arrival_max] [get_property $pin arrival_min]}
}

# A pin may not drop below its slack before the swap or the margin,
# whichever is lower
proc slacks_hold {old new} {
  global vt_setup_margin vt_hold_margin vt_slack_noise
  foreach was $old now $new {
    lassign $was setup_was hold_was
    lassign $now setup_now hold_now
    if {$setup_now < min($setup_was, $vt_setup_margin) - $vt_slack_noise
        || $hold_now < min($hold_was, $vt_hold_margin) - $vt_slack_noise} {
      return 0
    }
  }
  return 1
}

set original_arrival [dict create]
proc arrivals_hold {pins} {
  global original_arrival vt_clock_shift
  foreach pin $pins now [clock_arrivals $pins] {
    foreach was [dict get $original_arrival $pin] is $now {
      if {abs($is - $was) > $vt_clock_shift} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Largest setup slack first, so that cells far from any critical path take
# their twins before the slack near it is shared out. A cell whose own
# pins are below the margin keeps its threshold untried.
set ranked {}
foreach inst $candidates {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      set worst [expr {min($worst, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
    }
  }
  if {$worst < $vt_setup_margin} {
    dict incr kept slack
    continue
  }
  lappend ranked [list $worst $inst]
}
set ranked [lmap entry [lsort -real -decreasing -index 0 $ranked] {lindex $entry 1}]
puts "vt recovery: [llength $ranked] cells ranked, [dict get $kept slack] below the margin\
 ([expr {[clock seconds] - $start_time}] s)"

set swapped [dict create]

proc swap {inst master_name} {
  replace_cell [sta_inst $inst] $master_name
}

# Delay of a cell from its latest input to its latest output. Registers
# count none, so their twins are always tried.
proc stage_delay {inst} {
  set latest_in ""
  set latest_out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set latest_out [expr {$latest_out eq "" ? $arrival : max($latest_out, $arrival)}]
    } else {
      set latest_in [expr {$latest_in eq "" ? $arrival : max($latest_in, $arrival)}]
    }
  }
  if {$latest_in eq "" || $latest_out eq ""} {
    return 0.0
  }
  expr {$latest_out - $latest_in}
}

# The first twin's cost is the rise of its stage delay, read with every
# candidate swapped at once. Slower slews in front of a cell make this a
# little more than the cost of that cell alone, and the slower slew it
# passes on a little less. It only decides which twins are worth a try.
set standard_cells [tcl::mathop::+ {*}[dict values $counts_before]]
set slvt_cells [dict get $counts_before SL]
set costed $ranked
if {$vt_target_share > 0} {
  set needed [expr {$slvt_cells - int($vt_target_share * $standard_cells / 100.0)}]
  set costed [lrange $ranked 0 [expr {2 * max($needed, 0) - 1}]]
}
set original_master [dict create]
set base_delay [dict create]
foreach inst $costed {
  dict set original_master $inst [[$inst getMaster] getName]
  dict set base_delay $inst [expr {[is_sequential $inst] ? "" : [stage_delay $inst]}]
}
set cost [dict create]
foreach inst $costed {
  swap $inst [lindex [twins_of [dict get $original_master $inst]] 0]
}
foreach inst $costed {
  if {[dict get $base_delay $inst] ne ""} {
    dict set cost $inst [[$inst getMaster] getName] [expr {[stage_delay $inst] - [dict get $base_delay $inst]}]
  }
}
foreach inst $costed {
  if {[[$inst getMaster] getName] ne [dict get $original_master $inst]} {
    swap $inst [dict get $original_master $inst]
  }
}

puts "vt recovery: twin costs read ([expr {[clock seconds] - $start_time}] s)"

# One cell at a time. A twin is tried unless the cell's own slack cannot
# pay its cost, and kept where no watched pin breaks its floor.
set tried 0
set untried 0
set index 0
foreach inst $ranked {
  if {$vt_target_share > 0 && 100.0 * $slvt_cells / $standard_cells <= $vt_target_share} {
    incr untried
    continue
  }
  if {[incr index] % 2000 == 0} {
    puts "vt recovery: $tried twins tried, [dict size $swapped] taken ([expr {[clock seconds] - $start_time}] s)"
  }
  set master_name [[$inst getMaster] getName]
  lassign [watched_pins $inst] pins clock_pins
  foreach pin $clock_pins {
    if {![dict exists $original_arrival $pin]} {
      dict set original_arrival $pin [lindex [clock_arrivals [list $pin]] 0]
    }
  }
  set old [pin_slacks $pins]
  set own 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      set own [expr {min($own, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
    }
  }
  set taken ""
  foreach twin [twins_of $master_name] {
    if {[dict exists $cost $inst $twin] && [dict get $cost $inst $twin] > $own - $vt_setup_margin} {
      continue
    }
    incr tried
    swap $inst $twin
    if {[slacks_hold $old [pin_slacks $pins]] && [arrivals_hold $clock_pins]} {
      set taken $twin
      break
    }
  }
  if {$taken eq ""} {
    if {[[$inst getMaster] getName] ne $master_name} {
      swap $inst $master_name
    }
    dict incr kept slack
  } else {
    dict set swapped $inst $master_name
    incr slvt_cells -1
  }
}
dict incr kept target $untried
puts "vt recovery: $tried twins tried, [dict size $swapped] taken ([expr {[clock seconds] - $start_time}] s)"

# ----------------------------------------------------------------------------
# Check over all ends
# ----------------------------------------------------------------------------

# A swap was judged by the slack through the pins around it. Slews merged
# further on can still reach an end that passes none of them, so every end
# is compared again. The swapped cells that go back are those on the nets
# of the path to a lost end, those driving the other inputs of its cells,
# and the registers on the leaf nets of its two registers. Ends still lost
# after that take back every swap in their fan-in.
proc path_cells {scene check end} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay $check -scenes $scene -to $end] {
    set points [get_property $path_end points]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          lappend cells [$other getInst]
        }
      }
      foreach input [[$iterm getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach other [[$input getNet] getITerms] {
          if {[$other isOutputSignal] || [[$other getMTerm] getName] eq "CLK"} {
            lappend cells [$other getInst]
          }
        }
      }
    }
  }
  lsort -unique $cells
}

set reverted 0
set lost {}
set moved {}
for {set round 1} {$round <= 6} {incr round} {
  set slack_after [all_end_slacks]
  set lost [lost_ends $slack_before $slack_after]
  set moved [lmap pin [dict keys $original_arrival] {
    expr {[arrivals_hold [list $pin]] ? [continue] : $pin}
  }]
  puts "vt recovery check $round: [llength $lost] ends below their floor, [llength $moved] clock pins moved\
 ([expr {[clock seconds] - $start_time}] s)"
  if {![llength $lost] && ![llength $moved]} {
    break
  }
  set undo {}
  foreach entry $lost {
    lassign $entry key name
    lassign $key scene check
    set end [dict get $::end_pins $name]
    lappend undo {*}[path_cells $scene $check $end]
    if {$round > 1} {
      foreach cell [get_fanin -to $end -flat -only_cells] {
        if {[get_full_name $cell] ne ""} {
          lappend undo [sta::sta_to_db_inst $cell]
        }
      }
    }
  }
  foreach pin $moved {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      lappend undo [$iterm getInst]
    }
  }
  set undone 0
  foreach inst [lsort -unique $undo] {
    if {[dict exists $swapped $inst]} {
      swap $inst [dict get $swapped $inst]
      dict unset swapped $inst
      incr undone
    }
  }
  incr reverted $undone
  dict incr kept slack $undone
  if {!$undone} {
    break
  }
}

set counts_after [vt_counts $block]
set run_time [expr {[clock seconds] - $start_time}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $out/reports
set report [open $out/reports/5_recover_vt.txt w]
puts $report "Standard cells by threshold, taps and fillers aside:"
puts $report [format "  %-8s  %8s  %8s" "" before after]
foreach vt {R L SL} {
  puts $report [format "  %-8s  %8d  %8d" $vt [dict get $counts_before $vt] [dict get $counts_after $vt]]
}
puts $report [format "  %-8s  %7.2f%%  %7.2f%%" "SL share" [slvt_share $counts_before] [slvt_share $counts_after]]
puts $report ""

set by_twin [dict create R 0 L 0]
dict for {inst master_name} $swapped {
  regexp {_(R|L)$} [[$inst getMaster] getName] -> vt
  dict incr by_twin $vt
}
puts $report "SLVT cells swapped: [dict size $swapped] (to RVT [dict get $by_twin R], to LVT [dict get $by_twin L]),\
 after $reverted went back on the check over all ends."
puts $report ""
puts $report "SLVT cells kept, by reason:"
puts $report [format "  %-12s  %6s" reason cells]
dict for {reason number} $kept {
  puts $report [format "  %-12s  %6d" $reason $number]
}
puts $report ""

puts $report "Slack by scene (ps), setup margin $vt_setup_margin ps, hold margin $vt_hold_margin ps:"
puts $report [format "  %-16s  %-32s  %-32s" "" "before: worst, TNS, ends" "after: worst, TNS, ends"]
foreach key [dict keys $slack_before] {
  lassign $key scene check
  set label "$scene [expr {$check eq "max" ? "setup" : "hold"}]"
  puts $report [format "  %-16s  %s    %s" $label [summary_line [dict get $slack_before $key]] \
    [summary_line [dict get $slack_after $key]]]
}
puts $report ""
puts $report "[llength $lost] ends below their floor after the check:"
foreach entry $lost {
  lassign $entry key name was now
  puts $report [format "  %-16s  %10.1f  %10.1f  %s" $key $was $now $name]
}
puts $report ""
puts $report "[llength $moved] register clock pins moved by more than $vt_clock_shift ps:"
foreach pin $moved {
  puts $report "  [get_full_name $pin]"
}
puts $report ""
puts $report "Run time: $run_time s"
close $report

set handle [open $out/reports/5_recover_vt.txt]
puts [read $handle]
close $handle

if {[llength $lost] || [llength $moved]} {
  error "vt recovery: [llength $lost] ends below their floor and [llength $moved] clock pins moved"
}

write_db  $out/5_recover.odb
write_def $out/5_recover.def
