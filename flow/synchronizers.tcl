# ============================================================================
# synchronizers.tcl : finds two-flop synchronizer stages by structure
# ============================================================================

# The netlist may be flat, so a synchronizer is found by its structure: a
# first-stage register of a synchronizer wrapper whose output, through
# inverters or buffers only, reaches the D pin of exactly one flop under the
# same instance path.

proc flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[flop_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc synchronizer_stages {block first_stage_register} {
  set first_stage [format {^(.*[./])%s(\$.*)?$} $first_stage_register]
  set stages [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {![regexp $first_stage $name -> path]} {
      continue
    }
    set loads [flop_loads [[$inst findITerm QN] getNet]]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set second [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string first $path [$second getName]] == 0} {
      dict set stages $name 1
      dict set stages [$second getName] 1
    }
  }
  return $stages
}
