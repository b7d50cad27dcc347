# ============================================================================
# scan_enable.tcl : buffer tree of scan_en in a placed database
# ============================================================================

source flow/$::env(DESIGN).tcl

read_db -hier $::env(DB)
set block [ord::get_db_block]

# A test case edits the database before the check
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL scan_enable_tree: no scan_en net"
  exit 1
}

set nets       [tree_nets [$port getNet]]
set worst      0
set worst_net  ""
set enables    0
foreach net $nets {
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
  }
  if {$fanout > $worst} {
    set worst     $fanout
    set worst_net [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set detail "[llength $nets] nets, $enables SE pins, largest fanout $worst on $worst_net, limit $scan_enable_fanout"
if {$enables == 0} {
  puts "FAIL scan_enable_tree: no SE pin on the scan_en tree ($detail)"
  exit 1
}
if {$worst > $scan_enable_fanout} {
  puts "FAIL scan_enable_tree: $detail"
  exit 1
}
puts "PASS scan_enable_tree ($detail)"
