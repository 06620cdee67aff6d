source [file join [file dirname [info script]] layout_session.tcl]

set stage [input_value STAGE]

# AREAS
# Cells, taps and macros count over the core. Fill and decap cells (class CORE SPACER) do not.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  switch -- [$master getType] {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    default {
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cells == 0 || $macro_area <= 0} {
  fail_check "core of $core_area um2 with $cells cells and $macro_area um2 of macros in $::env(DEF)"
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts [format "FIGURE utilization_%s_pct %.2f" $stage $utilization]
puts [format "INFO %s: core %.1f um2, cells %.1f um2 (%d), taps %.1f um2, macros %.1f um2" $stage \
  $core_area $cell_area $cells $tap_area $macro_area]

# VERDICT
# The floorplan is held to the starting target. Later stages are reported, since repair and the
# clock tree are expected to add to the figure.
if {$stage ne "floorplan"} {
  puts [format "PASS %s utilization %.2f%% read" $stage $utilization]
  exit 0
}
set target [input_value TARGET_PCT]
set tolerance [input_value TOLERANCE_PCT]
if {abs($utilization - $target) <= $tolerance} {
  puts [format "PASS starting utilization %.2f%% (%s +- %s)" $utilization $target $tolerance]
  exit 0
}
puts [format "FAIL starting utilization %.2f%% (%s +- %s)" $utilization $target $tolerance]
exit 1
