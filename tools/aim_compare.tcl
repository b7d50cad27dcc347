# ============================================================================
# aim_compare.tcl : slack per end under each timing aim, on a routed layout
# ============================================================================

# Reads a level's routed database at one corner (CORNERS), extracts it and
# writes, for each timing aim of the router, the worst slack of every end
# within 150 ps of missing on the side SIDE (max or min) to
# OUT_DIR/<SIDE>_<aim>.txt, one "end slack_ps" line each. flow/slack_compare.py
# sets those against the sign-off's slacks on the same layout.
#   DESIGN, SDC, LAYOUT_BUILD, ODB, CORNERS, SIDE, OUT_DIR
source flow/$::env(DESIGN).tcl
read_db -hier $::env(ODB)
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/rc_$design.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set side $::env(SIDE)
file mkdir $::env(OUT_DIR)
foreach {tag aim} {
  off        {-off}
  coupling1  {-coupling 1}
  placed     {-placed}
  plain      {-plain}
  crosstalk  {-share 1.04 -early 1 -coupling 2 -stacks 1 -ports 1}
} {
  set_signoff_aim {*}$aim
  set out [open $::env(OUT_DIR)/${side}_$tag.txt w]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 150] {
    puts $out "[get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
  }
  close $out
  puts "aim_compare: $tag written"
}
