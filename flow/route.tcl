# ROUTING GATE
# Repair on routed wires closes only small misses, so detailed routing starts only when the
# functional setup slack on global-route wires is within 3% of the core period.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set period [get_property [get_clocks core_clk] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports scan_en]
utl::info FLW 761 [format "Setup slack at global route %.1f ps, routing gate %.1f ps." $worst [expr {-0.03 * $period}]]
if {$worst < -0.03 * $period} {
  utl::error FLW 762 "Setup misses by [format %.1f [expr {-$worst}]] ps at global route: repair before detailed routing."
}

# PIN ACCESS AT THE MACRO PIN EDGES
# A core M5 strap that runs within two M5 pitches of a macro's pin edge, on either side, leaves
# the M4 pins there no via site on the nearest M5 track, and the router then shorts their vias to
# the macro's own M4 supply bars. The strap is cut out along the macro. Beside the macro only halo
# lies under it, over the macro the macro grid's own straps carry the supply, and the pieces above
# and below still meet the M6 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set m5_pitch [lindex [[$block findTrackGrid $m5] getGridPatternX 0] 2]
set margin [expr {round(0.5 * $dbu)}]
set cuts 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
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
    set edge_x [$box xMin]
  } else {
    set edge_x [$box xMax]
  }
  set near_x1 [expr {$edge_x - 2 * $m5_pitch}]
  set near_x2 [expr {$edge_x + 2 * $m5_pitch}]
  set cut_y1 [expr {[$box yMin] - $margin}]
  set cut_y2 [expr {[$box yMax] + $margin}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set straps {}
      set vias {}
      foreach sbox [$swire getWires] {
        if {[$sbox yMax] <= $cut_y1 || [$sbox yMin] >= $cut_y2} {
          continue
        }
        if {[$sbox isVia]} {
          lappend vias $sbox
        } elseif {[$sbox getTechLayer] eq $m5 && [$sbox xMax] > $near_x1 && [$sbox xMin] < $near_x2} {
          lappend straps $sbox
        }
      }
      foreach strap $straps {
        set x1 [$strap xMin]
        set x2 [$strap xMax]
        foreach via $vias {
          if {[$via xMax] > $x1 && [$via xMin] < $x2} {
            odb::dbSBox_destroy $via
          }
        }
        lassign [list [$strap yMin] [$strap yMax] [$strap getWireShapeType]] y1 y2 shape
        odb::dbSBox_destroy $strap
        if {$y1 < $cut_y1} {
          odb::dbSBox_create $swire $m5 $x1 $y1 $x2 $cut_y1 $shape
        }
        if {$y2 > $cut_y2} {
          odb::dbSBox_create $swire $m5 $x1 $cut_y2 $x2 $y2 $shape
        }
        utl::info FLW 763 [format "Cut %s strap at x %.3f um beside %s." $net_name [expr {double($x1) / $dbu}] [$inst getName]]
        incr cuts
      }
    }
  }
}
utl::info FLW 764 "$cuts core straps cut beside macro pin edges."
foreach net {VDD VSS} {
  check_power_grid -net $net
}
