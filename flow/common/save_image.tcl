# LAYOUT PICTURES
# Drawn by OpenROAD from the placed DEF, since it can't read the flow's database.
# The view with the supply grid goes first, as display options stay set.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

save_image -resolution 1.0 $::env(REPORTS_DIR)/3_placed_grid.png
save_image -resolution 1.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(REPORTS_DIR)/3_placed.png
