# ============================================================================
# picture.tcl : placed layout as a PNG
# ============================================================================

source flow/$::env(DESIGN).tcl
source flow/checks_$::env(DESIGN).tcl
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# The viewer leaves out cells that fall under a few pixels, so the picture
# is drawn at a fine resolution and scaled down afterwards.
set options {}
foreach control $picture_hidden {
  lappend options -display_option [list $control false]
}
set full [file rootname $::env(PNG)]_full.png
save_image -resolution $picture_resolution {*}$options $full
exec convert $full -resize ${picture_width}x -colors 32 $::env(PNG)
