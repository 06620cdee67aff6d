# DIE AND CORE EDGES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($die_left + $die_right) / 2.0}]
set centre_y [expr {($die_bottom + $die_top) / 2.0}]

# The shadow banks fill the north band, so side pins stay below it and north pins in the gap
# between the two bank pairs.
set bank [[ord::get_db] findMaster fakeram_256x64]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set band_bottom [expr {$core_top - $bank_height}]
set channel [expr {14.0 + 2.0 * $::env(MACRO_ROWS_HALO_X)}]
set gap_left [expr {$core_left + 2.0 * $bank_width + $channel}]
set gap_right [expr {$core_right - 2.0 * $bank_width - $channel}]

# PORTS BY QUERY
# Bus bits come in index order, single ports by name.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    utl::error FLW 711 "No port matches $pattern."
  }
  return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
  set base_a [regsub {\[[0-9]+\]$} $a ""]
  set base_b [regsub {\[[0-9]+\]$} $b ""]
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  regexp {\[([0-9]+)\]$} $a -> index_a
  regexp {\[([0-9]+)\]$} $b -> index_b
  return [expr {$index_a - $index_b}]
}

# Pins go evenly over one stretch of an edge, and place_pin moves each onto the nearest free track.
proc spread_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_left [expr {double([$die xMin]) / $dbu}]
  set die_bottom [expr {double([$die yMin]) / $dbu}]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set die_top [expr {double([$die yMax]) / $dbu}]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west { set location [list $die_left $position] }
      east { set location [list $die_right $position] }
      south { set location [list $position $die_bottom] }
      north { set location [list $position $die_top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# WEST EDGE
set side_bottom [expr {$core_bottom + 2.0}]
set side_top [expr {$band_bottom - 2.0}]
place_pin -pin_name core_clk -layer M4 -location [list $die_left $centre_y] -force_to_die_boundary
set ingress [concat [ports ingress_valid] [ports ingress_ready] [ports ingress_data*]]
set half [expr {[llength $ingress] / 2}]
spread_pins [lrange $ingress 0 [expr {$half - 1}]] west M4 $side_bottom [expr {$centre_y - 1.0}]
spread_pins [lrange $ingress $half end] west M4 [expr {$centre_y + 1.0}] $side_top

# EAST EDGE
set cancel [concat [ports cancel_valid] [ports cancel_credit] [ports cancel_data*]]
set egress [concat [ports egress_valid] [ports egress_ready] [ports egress_verdict*] [ports egress_data*]]
set cancel_bottom [expr {$side_top - ($side_top - $side_bottom) * [llength $cancel] / double([llength $cancel] + [llength $egress])}]
spread_pins $cancel east M4 $cancel_bottom $side_top
spread_pins $egress east M4 $side_bottom [expr {$cancel_bottom - 0.5}]

# NORTH EDGE
place_pin -pin_name os_clk -layer M5 -location [list [expr {$centre_x - 0.5}] $die_top] -force_to_die_boundary
place_pin -pin_name os_rst_n -layer M5 -location [list [expr {$centre_x + 0.5}] $die_top] -force_to_die_boundary
set events [concat [ports event_valid] [ports event_ready] [ports event_data*]]
set half [expr {[llength $events] / 2}]
spread_pins [lrange $events 0 [expr {$half - 1}]] north M5 [expr {$gap_left + 1.0}] [expr {$centre_x - 1.0}]
spread_pins [lrange $events $half end] north M5 [expr {$centre_x + 1.0}] [expr {$gap_right - 1.0}]

# SOUTH EDGE
# Each chain's scan_in and scan_out sit side by side, so that the chain both starts and ends in its own stretch.
set scan {}
foreach scan_in [ports scan_in*] scan_out [ports scan_out*] {
  lappend scan $scan_in $scan_out
}
set half [expr {[llength $scan] / 2}]
spread_pins [lrange $scan 0 [expr {$half - 1}]] south M5 [expr {$core_left + 2.0}] [expr {$centre_x - 1.5}]
spread_pins [lrange $scan $half end] south M5 [expr {$centre_x + 1.5}] [expr {$core_right - 2.0}]
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$centre_x - 0.5}] $die_bottom] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$centre_x + 0.5}] $die_bottom] -force_to_die_boundary

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 712 "Port [$bterm getName] has no place on the floorplan."
  }
}
