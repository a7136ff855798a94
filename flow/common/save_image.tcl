# LAYOUT PICTURES
# Drawn by OpenROAD from a DEF, since it can't read the flow's database.
# The view with the supply grid goes first, as display options stay set.
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
set name [expr {$stage == "3_place" ? "3_placed" : $stage}]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def

# A width in pixels asks for one small picture without the grid, as for a
# README, and IMAGE_NETS=clock for the clock nets alone.
if { [info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) == "clock" } {
  save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(IMAGE_FILE)
} elseif { [info exists ::env(IMAGE_WIDTH)] } {
  save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
} else {
  save_image -resolution 1.0 $::env(REPORTS_DIR)/${name}_grid.png
  save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(REPORTS_DIR)/$name.png
}
