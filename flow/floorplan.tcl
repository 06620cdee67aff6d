# NETLIST AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ROW GRID
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
  }
}

# OUTLINE
# The die, not only the core, keeps the aspect ratio, so the width solves
# (width - 2 margin) (aspect width - 2 margin) = cell area / utilization.
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set linear [expr {2.0 * $margin * (1.0 + $aspect)}]
set constant [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
set core_width [expr {ceil(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set core_height [expr {round(($aspect * $die_width - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]

# The outline goes to the stock step as areas. Sizing from CORE_UTILIZATION there would shape the
# core, not the die, so that setting is withdrawn for this step.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
utl::report [format "Floorplan: cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
