# ============================================================================
# kit.tcl : ASAP7 views for one corner and one level
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

# A stage that starts from a saved database has its LEF views already
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Stages after the tree repair hold at the fast corner and setup at the
# slow one, so they load both; the others load one corner.
set lib_dir $platform/lib/NLDM
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc read_corner_liberty {corners corner file} {
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

foreach view_corner $corners {
  foreach vt {RVT LVT SLVT} {
    read_corner_liberty $corners $view_corner $lib_dir/asap7sc7p5t_AO_${vt}_${view_corner}_nldm_211120.lib.gz
    read_corner_liberty $corners $view_corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz
    read_corner_liberty $corners $view_corner $lib_dir/asap7sc7p5t_OA_${vt}_${view_corner}_nldm_211120.lib.gz
    read_corner_liberty $corners $view_corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${view_corner}_nldm_211120.lib.gz
    read_corner_liberty $corners $view_corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_corner_liberty $corners $view_corner [string map [list @CORNER@ $view_corner] $lib]
  }
}
source $platform/liberty_suppressions.tcl
