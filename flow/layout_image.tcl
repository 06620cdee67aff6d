# LAYOUT FROM DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def

# PICTURE
# Display controls exist only in the GUI, which is started hidden for the one picture.
set picture {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 1200 $::env(REPORTS_DIR)/3_place.png
}
gui::show $picture false
