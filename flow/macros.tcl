# CORE EDGES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Each pair of macros faces one channel with its pin edges. Rows there lose the row halo on both
# sides, so the channel is widened by it to keep at least 14 um of row, which is the shortest
# piece that still gets a tap.
set channel [expr {14.0 + 2.0 * $::env(MACRO_ROWS_HALO_X)}]

# MACROS BY QUERY
proc find_macro {block master_name instance_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name
        && [regexp "(^|\[./\])${instance_name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 701 "Expected one $master_name named $instance_name, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# SHADOW BANKS ALONG THE NORTH EDGE
set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro $block fakeram_256x64 u_shadow_bank$index]
}
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_bottom [expr {$core_top - $bank_height}]
set bank_left [list \
  $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_right - 2.0 * $bank_width - $channel}] \
  [expr {$core_right - $bank_width}]]
set bank_orient {MY R0 MY R0}
if {[lindex $bank_left 2] < [lindex $bank_left 1] + $bank_width} {
  utl::error FLW 702 "The core is too narrow for the four shadow banks and their channels."
}

# place_macro puts the pins on M4 tracks, which can lift a bank a few nanometres out of the core.
# Such a bank goes down by whole track pitches.
set m4 [[[$block getDataBase] getTech] findLayer M4]
set track_pitch [lindex [[$block findTrackGrid $m4] getGridPatternY 0] 2]
foreach bank $banks left $bank_left orient $bank_orient {
  place_macro -macro_name [$bank getName] -location [list $left $bank_bottom] -orientation $orient
  set overshoot [expr {[[$bank getBBox] yMax] - [$core yMax]}]
  if {$overshoot > 0} {
    set lowered [expr {double([[$bank getBBox] yMin] - $track_pitch * int(ceil(double($overshoot) / $track_pitch))) / $dbu}]
    $bank setPlacementStatus PLACED
    place_macro -macro_name [$bank getName] -location [list $left $lowered] -orientation $orient -exact
  }
}

# MASK TABLES IN A COLUMN AT CENTRE WEST
# Firm and group share the upper pair and the two trader halves the lower one. The channel
# between the left (MY) and right (R0) tables holds the AND cone and priority pick.
set firm [find_macro $block fakeregfile_128x64 u_firm_table]
set group [find_macro $block fakeregfile_128x64 u_group_table]
set trader_low [find_macro $block fakeregfile_128x64 u_trader_table_low]
set trader_high [find_macro $block fakeregfile_128x64 u_trader_table_high]
lassign [macro_size $firm] table_width table_height

# The column ends 5 um west of the die centre, where the clock root stands, and sits midway
# between the south edge and the bank band.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set channel_centre [expr {$centre_x - 5.0 - $table_width - $channel / 2.0}]
set column_centre [expr {($core_bottom + $bank_bottom) / 2.0}]
set right_x [expr {$channel_centre + $channel / 2.0}]

# The pin edges go midway between the core grid's M5 strap pairs. A strap within a few tracks of
# an edge leaves the M4 pins no via site and the router shorts their vias to the macro's supply
# bars. The pairs repeat every 5.4 um from 0.048 um inside the core (VDD, then VSS, 0.312 um in
# all), and the 16.16 um channel is within 0.04 um of three pitches, so both edges land in a gap.
# The M5 tracks repeat every 0.048 um, and 5.4 um is 112.5 of them, so one strap pitch further
# the pins sit half a track off. Only every second gap (10.8 um, 225 tracks) keeps the pins where
# they were on the track grid when the column first routed clean; the gap one strap pitch off
# left 1,436 spacing faults between the pin vias and the macro's M4 supply bars.
set strap_pitch 5.4
set snap_pitch [expr {2.0 * $strap_pitch}]
set gap_centre [expr {$core_left + 0.048 + 0.312 + (5.4 - 0.312) / 2.0}]
set right_x [expr {$gap_centre + round(($right_x - $gap_centre) / $snap_pitch) * $snap_pitch}]
set left_x [expr {$right_x - $channel - $table_width}]
set upper_y $column_centre
set lower_y [expr {$column_centre - $table_height}]
place_macro -macro_name [$firm getName] -location [list $left_x $upper_y] -orientation MY
place_macro -macro_name [$group getName] -location [list $right_x $upper_y] -orientation R0
place_macro -macro_name [$trader_low getName] -location [list $left_x $lower_y] -orientation MY
place_macro -macro_name [$trader_high getName] -location [list $right_x $lower_y] -orientation R0

# HOLD BUFFER ROOM AT THE PIN EDGES
# Every macro input needs about five hold buffers next to the pin. A soft blockage along the pin
# edge keeps global placement out of a strip twice the buffers' area, and legalization may still
# put the later repair buffers there.
set hold_buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {double([$hold_buffer getWidth]) * [$hold_buffer getHeight] / $dbu / $dbu}]
set row_halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [concat $banks [list $firm $group $trader_low $trader_high]] {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set strip [expr {round(2.0 * 5 * $inputs * $buffer_area * $dbu * $dbu / $height)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $row_halo}]
    set x2 [expr {$x1 + $strip}]
  } else {
    set x2 [expr {[$box xMin] - $row_halo}]
    set x1 [expr {$x2 - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  $inst setPlacementStatus LOCKED
  utl::report [format "Macro %s %s at (%.3f %.3f), pin edge strip %.2f um for %d inputs" \
    [$inst getName] [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double($strip) / $dbu}] $inputs]
}
