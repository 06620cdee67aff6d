# PLACED CELLS FROM DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# PICTURE
# Wires, supply and fillers are hidden, and the spare cells are highlighted over the placement.
set picture {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name spare_* -highlight 0
  save_image -width 1200 $::env(IMAGE_FILE)
}
gui::show $picture false
