# ============================================================================
# kit.tcl : ASAP7 views for one corner and one level
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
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

set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty [string map [list @CORNER@ $corner] $lib]
}
source $platform/liberty_suppressions.tcl
