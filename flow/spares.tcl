# SPARE CELL GROUPS
# Groups of spare gates on a square grid over the core, so that a later metal-only ECO finds every
# kind within about 20 um of any point. A group moves off a macro to the nearest free place
# beside it. Inputs are tied low through the group's own tie cell and outputs stay open. The
# gates and the tie are dont_touch, so no repair sizes, moves or removes them. The flop is left
# free, because the tree builder stops on a dont_touch sink, and takes core_clk so that it is an
# ordinary register of the functional clock, outside the scan chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
set halo [expr {round(3.0 * $dbu)}]

set kinds {
  INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AO21x1 1 OA21x2 1 AO22x1 2 OA22x2 3
  AND4x1 2 SDFHx1 1
}
set flavour _ASAP7_75t_L
set tie_master [[ord::get_db] findMaster TIELOx1$flavour]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc inside_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# GROUP CENTRES
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set centres {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    set box [inside_macro $x $y $macro_boxes]
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      set moves {}
      foreach {distance new_x new_y} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
          [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
        if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]
            && [inside_macro $new_x $new_y $macro_boxes] eq ""} {
          lappend moves [list $distance $new_x $new_y]
        }
      }
      if {![llength $moves]} {
        utl::error FLW 771 "Spare group $column $row has no free place beside its macro."
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    lappend centres [list $column $row $x $y]
  }
}

if {[llength $centres] != $::env(SPARE_GROUPS)} {
  utl::error FLW 774 "The grid gives [llength $centres] spare groups, and the plan has $::env(SPARE_GROUPS)."
}

# GROUPS
# The cells of a group go in two rows from its centre, and detailed placement makes them legal.
set clock_net [[$block findBTerm core_clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_count 0
set spare_area 0
foreach centre $centres {
  lassign $centre column row x y
  set prefix spare_${column}_${row}
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set cursor [list [expr {$x + [$tie_master getWidth]}] $y]
  set index 0
  foreach {kind count} $kinds {
    set master [[ord::get_db] findMaster $kind$flavour]
    if {$master eq "NULL"} {
      utl::error FLW 772 "Spare kind $kind$flavour is not in the libraries."
    }
    for {set copy 1} {$copy <= $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$copy]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $clock_net
        } else {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
      lassign $cursor cursor_x cursor_y
      $inst setLocation $cursor_x $cursor_y
      $inst setPlacementStatus PLACED
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr index
      if {$index % 11 == 0} {
        set cursor [list $x [expr {$y + $row_height}]]
      } else {
        set cursor [list [expr {$cursor_x + [$master getWidth]}] $cursor_y]
      }
      incr spare_count
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set spare_area [expr {$spare_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
  $low setDoNotTouch 1
}
global_connect

# REACH
# The farthest point of the core outside the macros from the nearest group centre, on a 1 um grid.
set farthest 0
set sample [expr {$dbu}]
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $sample} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $sample} {
    if {[inside_macro $x $y $macro_boxes] ne ""} {
      continue
    }
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot([lindex $centre 2] - $x, [lindex $centre 3] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
set farthest [expr {$farthest / $dbu}]
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_* [$inst getName]] && [$master getType] eq "CORE"} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
utl::report [format "Spare cells: %d groups (%d by %d), %d cells and %d ties, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  [llength $centres] $columns $rows $spare_count [llength $centres] $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
utl::report [format "Spare cells: farthest core point %.1f um from a group" $farthest]
if {$farthest > $::env(SPARE_REACH_UM)} {
  utl::error FLW 773 [format "Spare groups leave a point %.1f um from the nearest, over %s um." $farthest $::env(SPARE_REACH_UM)]
}
