# ROUTED LAYOUT FROM DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# PICTURE
# Supply nets and fillers are hidden, so the macros, cells and signal wires stay readable.
set picture {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 1200 [file rootname $::env(DEF_FILE)]_route.png
}
gui::show $picture false
