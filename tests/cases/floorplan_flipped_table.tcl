# PLACED LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def
set block [ord::get_db_block]

# FIRM TABLE TURNED TO R0
foreach inst [$block getInsts] {
  if {[string match *u_firm_table* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}

# EGRESS_VALID ON THE WEST EDGE
set pin [lindex [[$block findBTerm egress_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [expr {([[$block getDieArea] yMax] + [[$block getDieArea] yMin]) / 3}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $y $width [expr {$y + $height}]

write_def $::env(RESULTS_DIR)/3_place.def
exit
