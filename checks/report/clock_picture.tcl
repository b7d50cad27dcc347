# ============================================================================
# clock_picture.tcl : core trunk and clock gates drawn on the top
# ============================================================================

# The viewer runs with its window, because highlights and labels exist
# only there, so every error must still end the session.
if {[catch {
  source flow/milarite_fea.tcl
  set platform $::env(FLOW_HOME)/platforms/asap7

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Marks
  # --------------------------------------------------------------------------

  proc mark_instance {name group} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "clock picture: no instance $name"
    }
    gui::highlight_inst [$inst getName] $group
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        gui::highlight_net [[$iterm getNet] getName] $group
      }
    }
  }

  # A gate takes its tag and its enable register the same tag in lower case
  proc mark_pair {tag gate_x gate_y enable_x enable_y colour} {
    gui::add_label $gate_x $gate_y $tag "center" $colour 9
    gui::add_label $enable_x $enable_y [string tolower $tag] "center" $colour 9
  }

  proc mark_label {text x y colour anchor} {
    gui::add_label $x $y $text $anchor $colour 9
  }

  source $::env(MARKS)

  # --------------------------------------------------------------------------
  # Picture
  # --------------------------------------------------------------------------

  foreach control {Layers/* Nets/* Instances/StdCells/* Instances/Physical/*} {
    gui::set_display_controls $control visible false
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution $::env(RESOLUTION) $::env(PNG)
  puts "clock picture: $::env(PNG)"
} message]} {
  puts "FAIL clock picture: $message"
  exit 1
}
exit 0
