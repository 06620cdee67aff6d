# NETLIST AREA
# The starting utilization is that of the netlist that placement starts from, in which every flop
# is already its scan twin (scan_replace.tcl, after this step). Each DFFHQN counts at the area of
# the SDFH of the same drive and Vt.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synthesized_area [expr {$synthesized_area + $area}]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 705 "No scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]."
    }
    set master $scan_master
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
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
# The outline then steps down a site at a time while the die exceeds the locked outline. The
# clock-gated netlist's 33 um2 more would otherwise give a die one site wider and one row taller
# than that outline, at 33,910 um2, and the starting utilization rises only by about 0.1%.
set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set linear [expr {2.0 * $margin * (1.0 + $aspect)}]
set constant [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
set sites [expr {int(ceil(($die_width - 2.0 * $margin) / $site_width))}]
set area_limit $::env(DIE_AREA_LIMIT_UM2)
while {1} {
  set core_width [expr {$sites * $site_width}]
  set die_width [expr {$core_width + 2.0 * $margin}]
  set core_height [expr {round(($aspect * $die_width - 2.0 * $margin) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  if {$die_width * $die_height <= $area_limit} {
    break
  }
  incr sites -1
}

# The outline goes to the stock step as areas. Sizing from CORE_UTILIZATION there would shape the
# core, not the die, so that setting is withdrawn for this step.
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
utl::report [format "Floorplan: synthesized cell area %.1f um2, %.1f%% of the core" $synthesized_area \
  [expr {100.0 * $synthesized_area / ($core_width * $core_height)}]]
utl::report [format "Floorplan: scan cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
