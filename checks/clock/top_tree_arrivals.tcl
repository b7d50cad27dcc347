# ============================================================================
# top_tree_arrivals.tcl : top region points and tree spans, derated
# ============================================================================

set design milarite_fea
source flow/$design.tcl
read_db $::env(DB)
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/rc_$design.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
proc late {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Registers and macros below a net, through the planned tree's buffers
proc span {net} {
  set low ""
  set high ""
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^clk_(tree|top_delay|balance)_} [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [span [$output getNet]] below_low below_high below_count
        }
      }
    } else {
      set below_low [late $iterm]
      set below_high $below_low
      set below_count 1
    }
    if {$below_count == 0} {
      continue
    }
    set low  [expr {$low eq "" ? $below_low : min($low, $below_low)}]
    set high [expr {$high eq "" ? $below_high : max($high, $below_high)}]
    incr count $below_count
  }
  list $low $high $count
}

# ----------------------------------------------------------------------------
# Heads
# ----------------------------------------------------------------------------

set rows 0
set latest 0.0
puts [format "%-28s %6s %9s %9s %9s %9s" head sinks "point ps" "head ps" "early ps" "late ps"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
    set output [$inst findITerm GCLK]
  } elseif {[regexp {^clk_top_free_} $name]} {
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
  } else {
    continue
  }
  set feed [$input getNet]
  if {$feed eq "NULL" || ![regexp {^clk_top_} [$feed getName]]} {
    continue
  }

  # The region point is the last trunk node's output, ahead of any delay
  set point_net $feed
  while {[regexp {^clk_top_delay_} [$point_net getName]]} {
    foreach iterm [$point_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set point_net [[[$iterm getInst] findITerm A] getNet]
      }
    }
  }
  set point ""
  foreach iterm [$point_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set point [late $iterm]
    }
  }
  lassign [span [$output getNet]] low high count
  if {!$count} {
    error "top tree arrivals: no sink below $name"
  }
  puts [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" $name $count $point \
    [late $input] $low $high]
  if {$high > $latest} {
    set latest $high
    set latest_net [$output getNet]
  }
  incr rows
}
if {!$rows} {
  error "top tree arrivals: no top tree found"
}

# ----------------------------------------------------------------------------
# Stages to the latest sink
# ----------------------------------------------------------------------------

proc latest_sink {net} {
  set best ""
  set best_time ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^clk_(tree|top_delay|balance)_} [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lassign [latest_sink [$output getNet]] sink time
        }
      }
    } else {
      set sink $iterm
      set time [late $iterm]
    }
    if {$best eq "" || $time > $best_time} {
      set best $sink
      set best_time $time
    }
  }
  list $best $best_time
}

set sink [lindex [latest_sink $latest_net] 0]
set chain {}
set iterm $sink
while {1} {
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    break
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
  lappend chain [list [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
    [llength [$net getITerms]] $length [late $driver]]
  set inputs [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] && \
    [[$term getMTerm] getName] in {A CLK A1 B1} ? $term : [continue]}}]
  if {![llength $inputs] || [string match AO22* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set iterm [lindex $inputs 0]
}
puts [format "%-34s %-24s %6s %8s %9s" stage cell pins "wire um" "out ps"]
foreach stage [lreverse $chain] {
  puts [format "%-34s %-24s %6d %8.1f %9.1f" {*}$stage]
}
puts [format "%-34s %-24s %6s %8s %9.1f" [[$sink getInst] getName] sink "" "" [late $sink]]
puts [format "top tree arrivals: %d trees, latest sink %.1f ps" $rows $latest]
