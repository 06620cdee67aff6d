# ECO AREA FROM DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# PICTURE
# The verdict byte ECO's cells are highlighted, with the L3 hit and kind flip-flops and the
# l4_verdict[6] flip-flop that they join, in the box around all of them. Wires are hidden, so
# that the cells stay readable; the rerouted nets are listed in the ECO stage's report.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_lookup.eco_block_new*" $name] || [regexp {^u_lookup\.l3_(hit|kind)\\\[} $name]
      || $name eq {u_lookup.l4_verdict\[6\]$_DFF_P_}} {
    set b [$inst getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
}
lassign $box x0 y0 x1 y1
set margin [expr {3 * $dbu}]
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
puts "ECO area: $area um"
set picture {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  select -type Inst -name "u_lookup.eco_block_new*" -highlight 0
  select -type Inst -name "u_lookup.l3_hit*" -highlight 1
  select -type Inst -name "u_lookup.l3_kind*" -highlight 2
  select -type Inst -name "u_lookup.l4_verdict?6?*" -highlight 3
  save_image -area $area -width 1200 $::env(IMAGE_FILE)
}
gui::show $picture false
