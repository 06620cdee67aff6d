source $::env(SCRIPTS_DIR)/load.tcl

# VERDICT BYTE ECO (RELEASE 1.2)
# Bit 6 of the verdict, written by u_lookup's l4_verdict[6] flip-flop, becomes the OR over the 64
# slots of hit AND kind (Orpiment-KSE interface, section Verdict byte), in place of the kind of the
# slot that the priority pick names. The script starts from release 1.1's routed and extracted
# database and edits its netlist by hand:
# - the flip-flops hold their true value and give it inverted on QN, so one OA22 on the four QN
#   nets of two slots a and b gives "neither slot is a block-new hit":
#   (~hit[a] | ~kind[a]) & (~hit[b] | ~kind[b]);
# - an AND4 of four such pairs gives "none of 8 slots", an AND4 of four of those "none of 32", and
#   a NAND2 of the two halves drives the D pin of l4_verdict[6] with "some slot": four gates from
#   the L3 flip-flops to the L4 one, all of kinds that the synthesis uses in this block;
# - the cells that only fed the old D pin lose their loads and are removed.
# The slots are paired and grouped by recursive bisection of their places, so that each gate of
# the tree sits among its inputs. The new cells go into filler space nearest their inputs, and no
# start cell moves. The timing repair may only work on the new cells and nets: every start cell
# and net is dont_touch during the repair. Nets whose pins change lose their wires and are routed
# again; the rest keep theirs.

set db [ord::get_db]
set base [file join [file dirname $::env(RESULTS_DIR)] eco]
load_design ../eco/6_final.odb ../eco/6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# CELLS OF THE CHANGE
set cell_pair OA22x2_ASAP7_75t_R
set cell_and AND4x1_ASAP7_75t_R
set cell_flag NAND2x1_ASAP7_75t_R
# Cells are named after the ECO and the level of the tree, their output nets add _y, and the flag
# net takes the name of the patched RTL's signal.
set prefix u_lookup.eco_block_new

set hit_inst {}
set kind_inst {}
set verdict_inst NULL
set start_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_names $name 1
  if {[regexp {^u_lookup\.l3_hit\\\[([0-9]+)\\\]\$_DFF_P_$} $name -> slot]} {
    dict set hit_inst $slot $inst
  } elseif {[regexp {^u_lookup\.l3_kind\\\[([0-9]+)\\\]\$_DFF_P_$} $name -> slot]} {
    dict set kind_inst $slot $inst
  } elseif {$name eq {u_lookup.l4_verdict\[6\]$_DFF_P_}} {
    set verdict_inst $inst
  }
}
if {[dict size $hit_inst] != 64 || [dict size $kind_inst] != 64 || $verdict_inst eq "NULL"} {
  utl::error FLW 790 "ECO: found [dict size $hit_inst] hit and [dict size $kind_inst] kind flip-flops of 64, verdict flip-flop $verdict_inst."
}
utl::info FLW 791 "ECO: 64 hit and 64 kind flip-flops of L3 and the verdict flip-flop found."

# TIMING OF THE CHANGED ENDPOINT
set verdict_d [get_pins "[$verdict_inst getName]/D"]
proc report_endpoint {when} {
  global verdict_d
  set_case_analysis 0 [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    foreach {side delay} {setup max hold min} {
      set path [lindex [find_timing_paths -to $verdict_d -path_delay $delay -corner $corner -group_path_count 1] 0]
      if {$path eq ""} {
        utl::info FLW 792 "$when, $corner $side: no path to l4_verdict\[6\]/D."
      } else {
        utl::info FLW 792 [format "%s, %s %s slack at l4_verdict\[6\]/D %.1f ps from %s." $when $corner $side \
          [sta::time_sta_ui [$path slack]] [get_full_name [[$path startpoint] pin]]]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
}
report_endpoint "Before the ECO"

# CONNECTIONS BEFORE
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set signature([$net getName]) [net_signature $net]
    lappend start_nets $net
  }
}

global_route -start_incremental

# OLD CONE
# The D pin is cut from its net. A combinational cell whose outputs then drive no load is removed,
# and the nets of its inputs are looked at in turn.
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set d_iterm [$verdict_inst findITerm D]
set old_net [$d_iterm getNet]
$d_iterm disconnect
set removed {}
set frontier [list [$old_net getName]]
while {[llength $frontier] > 0} {
  set net [$block findNet [lindex $frontier 0]]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1} {
    continue
  }
  set inst [lindex $drivers 0]
  set master [$inst getMaster]
  if {[$master isSequential] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
    continue
  }
  set dead 1
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [[$iterm getNet] getName]
      if {[net_loads [$iterm getNet]] > 0} {
        set dead 0
      }
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {!$dead} {
    continue
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  foreach name $outputs {
    set output [$block findNet $name]
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  set frontier [concat $frontier $inputs]
}
set report [open $::env(REPORTS_DIR)/5_5_verdict_eco_removed.txt w]
foreach line $removed {
  puts $report $line
}
close $report
utl::info FLW 793 "ECO: [llength $removed] cells of the old kind pick lose their loads and are removed."

# GROUPING BY PLACE
# Each slot sits at the middle of its hit and kind flip-flops. Recursive bisection along the
# longer side gives an order in which runs of 2, 8 and 32 slots are near one another.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set slot_place {}
for {set slot 0} {$slot < 64} {incr slot} {
  lassign [inst_center [dict get $hit_inst $slot]] hx hy
  lassign [inst_center [dict get $kind_inst $slot]] kx ky
  dict set slot_place $slot [list [expr {($hx + $kx) / 2}] [expr {($hy + $ky) / 2}]]
}
proc bisect {slots} {
  global slot_place
  if {[llength $slots] <= 2} {
    return $slots
  }
  set xs [lmap s $slots {lindex [dict get $slot_place $s] 0}]
  set ys [lmap s $slots {lindex [dict get $slot_place $s] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -command [list apply {{axis a b} {
    global slot_place
    set va [lindex [dict get $slot_place $a] $axis]
    set vb [lindex [dict get $slot_place $b] $axis]
    expr {$va < $vb ? -1 : ($va > $vb ? 1 : ($a < $b ? -1 : 1))}
  }} $axis] $slots]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1]] [bisect [lrange $sorted $half end]]]
}
set order [bisect [lsort -integer [dict keys $slot_place]]]

# NEW CELLS AND NETS
set new_insts {}
proc new_cell {master name pins} {
  global block db new_insts
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 794 "ECO: cell $name could not be made."
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend new_insts $inst
  return $inst
}
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 795 "ECO: net $name could not be made."
  }
  return $net
}
proc qn_net {inst} {
  return [[$inst findITerm QN] getNet]
}
set pair_nets {}
for {set k 0} {$k < 32} {incr k} {
  set a [lindex $order [expr {2 * $k}]]
  set b [lindex $order [expr {2 * $k + 1}]]
  set net [new_net ${prefix}_none2_${k}_y]
  new_cell $cell_pair ${prefix}_none2_$k [list \
    A1 [qn_net [dict get $hit_inst $a]] A2 [qn_net [dict get $kind_inst $a]] \
    B1 [qn_net [dict get $hit_inst $b]] B2 [qn_net [dict get $kind_inst $b]] Y $net]
  lappend pair_nets $net
  set pair_slots($k) [list $a $b]
}
set none8_nets {}
for {set k 0} {$k < 8} {incr k} {
  set net [new_net ${prefix}_none8_${k}_y]
  set in [lrange $pair_nets [expr {4 * $k}] [expr {4 * $k + 3}]]
  new_cell $cell_and ${prefix}_none8_$k [list A [lindex $in 0] B [lindex $in 1] C [lindex $in 2] D [lindex $in 3] Y $net]
  lappend none8_nets $net
}
set none32_nets {}
for {set k 0} {$k < 2} {incr k} {
  set net [new_net ${prefix}_none32_${k}_y]
  set in [lrange $none8_nets [expr {4 * $k}] [expr {4 * $k + 3}]]
  new_cell $cell_and ${prefix}_none32_$k [list A [lindex $in 0] B [lindex $in 1] C [lindex $in 2] D [lindex $in 3] Y $net]
  lappend none32_nets $net
}
set flag_net [new_net u_lookup.pick_block_new]
new_cell $cell_flag ${prefix}_flag [list A [lindex $none32_nets 0] B [lindex $none32_nets 1] Y $flag_net]
$d_iterm connect $flag_net
utl::info FLW 796 "ECO: [llength $new_insts] cells and [expr {[llength $new_insts]}] nets made for the block-new flag."

# PLACEMENT IN FILLER SPACE
# Each row's runs of filler cells are the free space. A new cell takes the run position nearest
# its target, the fillers under it are removed, and the rest of the row stays as it was. The gaps
# left at the edges of a run are filled again at the end.
set fillers {}
foreach master_name [split $::env(FILL_CELLS)] {
  dict set fillers $master_name 1
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set row_y0 [lindex [$first_row getOrigin] 1]
set row_levels 0
foreach row [$block getRows] {
  set row_y0 [expr {min($row_y0, [lindex [$row getOrigin] 1])}]
}
array set row_orient {}
foreach row [$block getRows] {
  set index [expr {([lindex [$row getOrigin] 1] - $row_y0) / $row_height}]
  set row_orient($index) [$row getOrient]
  set row_levels [expr {max($row_levels, $index + 1)}]
}
# Fillers of each row, by their left edge
array set row_fill {}
foreach inst [$block getInsts] {
  if {[dict exists $fillers [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set index [expr {($y - $row_y0) / $row_height}]
    lappend row_fill($index) [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
proc free_runs {index} {
  global row_fill
  if {![info exists row_fill($index)]} {
    return {}
  }
  set runs {}
  set start -1
  set end -1
  foreach fill [lsort -integer -index 0 $row_fill($index)] {
    lassign $fill x0 x1
    if {$x0 == $end} {
      set end $x1
    } else {
      if {$start >= 0} {
        lappend runs [list $start $end]
      }
      set start $x0
      set end $x1
    }
  }
  if {$start >= 0} {
    lappend runs [list $start $end]
  }
  return $runs
}
proc place_in_fill {inst tx ty} {
  global row_levels row_orient row_height site_width row_y0 row_fill block
  set width [[$inst getMaster] getWidth]
  set target_row [expr {int(($ty - $row_y0) / $row_height)}]
  set best {}
  for {set d 0} {$d <= 12} {incr d} {
    foreach index [lsort -unique [list [expr {$target_row - $d}] [expr {$target_row + $d}]]] {
      if {$index < 0 || $index >= $row_levels} {
        continue
      }
      foreach run [free_runs $index] {
        lassign $run x0 x1
        if {$x1 - $x0 < $width} {
          continue
        }
        set x [expr {round(($tx - $width / 2.0 - $x0) / $site_width) * $site_width + $x0}]
        set x [expr {max($x0, min($x, $x1 - $width))}]
        set y [expr {$row_y0 + $index * $row_height}]
        set cost [expr {abs($x + $width / 2.0 - $tx) + abs($y + $row_height / 2.0 - $ty)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $index]
        }
      }
    }
    if {$best ne "" && [lindex $best 0] < ($d + 1) * $row_height} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 797 "ECO: no filler space for [$inst getName]."
  }
  lassign $best cost x index
  set keep {}
  set cut {}
  foreach fill $row_fill($index) {
    lassign $fill f0 f1 filler
    if {$f1 > $x && $f0 < $x + $width} {
      lappend cut [$filler getName]
      odb::dbInst_destroy $filler
    } else {
      lappend keep $fill
    }
  }
  set row_fill($index) $keep
  $inst setOrient $row_orient($index)
  $inst setLocation $x [expr {$row_y0 + $index * $row_height}]
  $inst setPlacementStatus PLACED
  return $cut
}
proc average {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set cut_fillers {}
set placed {}
set placed_width {}
proc place_new {inst points} {
  global cut_fillers placed placed_width
  lassign [average $points] tx ty
  set cut_fillers [concat $cut_fillers [place_in_fill $inst $tx $ty]]
  lassign [$inst getLocation] x y
  dict set placed_width [$inst getName] [[$inst getMaster] getWidth]
  dict set placed [$inst getName] [list [expr {$x + [[$inst getMaster] getWidth] / 2.0}] $y]
  return [dict get $placed [$inst getName]]
}
set pair_place {}
for {set k 0} {$k < 32} {incr k} {
  set points {}
  foreach slot $pair_slots($k) {
    lappend points [inst_center [dict get $hit_inst $slot]] [inst_center [dict get $kind_inst $slot]]
  }
  lappend pair_place [place_new [$block findInst ${prefix}_none2_$k] $points]
}
set none8_place {}
for {set k 0} {$k < 8} {incr k} {
  lappend none8_place [place_new [$block findInst ${prefix}_none8_$k] [lrange $pair_place [expr {4 * $k}] [expr {4 * $k + 3}]]]
}
set none32_place {}
for {set k 0} {$k < 2} {incr k} {
  lappend none32_place [place_new [$block findInst ${prefix}_none32_$k] [lrange $none8_place [expr {4 * $k}] [expr {4 * $k + 3}]]]
}
place_new [$block findInst ${prefix}_flag] [concat $none32_place [list [inst_center $verdict_inst]]]
utl::info FLW 798 "ECO: [llength $new_insts] cells placed in filler space, [llength $cut_fillers] fillers removed under them."

# REPAIR OF THE CHANGED PATHS
# Every start cell and net is dont_touch, so the repair can only size the new cells and buffer
# the new nets. Buffers that it adds are placed in filler space like the new cells.
set touched_by_eco {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
    lappend touched_by_eco $inst
  }
}
set nets_marked {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [info exists signature([$net getName])]} {
    $net setDoNotTouch 1
    lappend nets_marked $net
  }
}
estimate_parasitics -placement
report_endpoint "After the edit, placement parasitics on the new nets"
repair_design
repair_timing -setup
repair_timing -hold
foreach inst $touched_by_eco {
  $inst setDoNotTouch 0
}
foreach net $nets_marked {
  $net setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name]} {
    continue
  }
  if {![dict exists $placed $name]} {
    lappend repair_cells $inst
    lassign [inst_center $inst] x y
    place_new $inst [list [list $x $y]]
  } elseif {[[$inst getMaster] getWidth] != [dict get $placed_width $name]} {
    utl::info FLW 801 "ECO: [$inst getName] was resized to [[$inst getMaster] getName] and is placed again."
    lassign [inst_center $inst] x y
    place_new $inst [list [list $x $y]]
  }
}
utl::info FLW 799 "ECO: the repair added [llength $repair_cells] cells."
report_endpoint "After the repair, placement parasitics on the new nets"

# TOUCHED NETS
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists signature($name)] || $signature($name) ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $name
  }
}
set report [open $::env(REPORTS_DIR)/5_5_verdict_eco_nets.txt w]
foreach name [lsort $touched] {
  puts $report $name
}
close $report
utl::info FLW 800 "ECO: [llength $touched] nets lose their wires and are routed again."

# ROUTE
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_verdict_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
check_antennas -report_file $::env(REPORTS_DIR)/5_5_verdict_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set report [open $::env(REPORTS_DIR)/5_5_verdict_eco_fillers.txt w]
foreach name [lsort $cut_fillers] {
  puts $report $name
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
