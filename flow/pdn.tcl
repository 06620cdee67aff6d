# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 STRAP PHASE
# Every macro has its M4 pins along one edge, and an M5 strap within a few tracks of that edge
# leaves the pins there no via site. The core straps (every 5.4 um) and the macro grids' straps
# (every 2.7 um) therefore share one phase, chosen so that every pin edge lies in a gap between
# pairs, as far from a strap as the eight edges allow. Where the grids overlap they draw the same
# net on the same track. Candidates step by one M5 track, so the straps stay on the track grid.
# Each pair is a VSS and a VDD strap of 0.12 um, 0.072 um apart, spanning from 0.06 um left of
# its offset to 0.252 um right of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5_pitch [expr {double([lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridPatternX 0] 2]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_strap_pitch 5.4
set macro_strap_pitch 2.7

set macros {}
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_x [expr {$pin_x + [lindex [$iterm getAvgXY] 1]}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    lappend pin_edges [expr {double([$box xMin]) / $dbu}]
  } else {
    lappend pin_edges [expr {double([$box xMax]) / $dbu}]
  }
}

set core_m5_offset ""
set best_clearance -1.0
for {set step 0} {$step * $m5_pitch < $core_strap_pitch} {incr step} {
  set offset [expr {0.3 + $step * $m5_pitch}]
  set clearance 1e9
  foreach edge $pin_edges {
    set phase [expr {fmod($edge - ($core_left + $offset - 0.06), $macro_strap_pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $macro_strap_pitch}]
    }
    set clearance [expr {min($clearance, $phase < 0.312 ? 0.0 : min($phase - 0.312, $macro_strap_pitch - $phase))}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set core_m5_offset [expr {fmod($offset, $core_strap_pitch)}]
  }
}
if {$best_clearance < 2 * $m5_pitch} {
  utl::error FLW 771 "No M5 strap phase leaves every macro pin edge in a gap."
}
utl::report [format "M5 straps at core offset %.3f um, %.3f um from the nearest macro pin edge" \
  $core_m5_offset $best_clearance]

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and the top straps on M8 and M9, whose M9 shapes are
# the block's supply pins. M6 and M8 both run horizontally, so sparse M7 straps join them. They
# take a tenth of the M7 tracks and leave the rest to signals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset $core_m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M7 M8}

# The default via arrays break the kit's cut spacing above M6, where V6 cuts need 45 nm between
# them and V8 cuts a wider pitch than pdngen picks.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# Macro supply pins are M4 bars across the whole macro. The core M5 straps pass over them, and
# each macro's grid adds straps between them, at the same phase, and the M4 to M5 vias. A grid has
# no halo, so the core straps reach the macro edge and the rails of the first rows beside it
# still get their vias.
foreach inst $macros {
  set left [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set offset [expr {fmod($core_left + $core_m5_offset - $left, $macro_strap_pitch)}]
  if {$offset < 0.06} {
    set offset [expr {$offset + $macro_strap_pitch}]
  }
  set grid "[$inst getName]_grid"
  define_pdn_grid -name $grid -macro -instances [list "^[string map {. \\.} [$inst getName]]\$"] \
    -voltage_domains CORE -halo 0
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
