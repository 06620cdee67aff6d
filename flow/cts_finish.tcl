set block [ord::get_db_block]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# scan_en stays free for repair, as after the floorplan.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks os_clk]

# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Each SRAM clock is fed by a copy of a cell of the free-running tree, placed beside that cell and
# fed from its input net, so that the copy's output arrives as the cell's own does. The cell is
# the one whose output arrival, plus the delay on to the SRAM pin, comes nearest the middle of the
# core registers' arrivals, less 0.5 ps for each micron from the SRAM pin. The SRAM's own gate
# stands at its pin, and the copy drives the wire to the gate. A tree buffer after the gate drives
# the pin's 25 fF, where an ICGx4 of its own read 100 ps of slew at the slow corner.
# Taking the cell that drives the nearest register instead put some SRAMs on the shallow branches
# that now feed only the few ungated registers, up to 100 ps early, and a gate placed beside its
# tree cell left up to 40 um of wire on its output, with 143 ps of slew at the SRAM pin.
# An SRAM pin without a gate is driven by the copy itself.
estimate_parasitics -placement

set register_arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    lappend register_arrivals $arrival
  }
}
if {[llength $register_arrivals] == 0} {
  utl::error FLW 753 "No register clock arrivals after the tree."
}
set register_arrivals [lsort -real $register_arrivals]
set target [expr {([lindex $register_arrivals 0] + [lindex $register_arrivals end]) / 2.0}]
utl::report [format "Clock tree: core register arrivals %.1f to %.1f ps, SRAM target %.1f ps" \
  [lindex $register_arrivals 0] [lindex $register_arrivals end] $target]

set free_cells {}
set pending [list [[$block findInst core_clk_root] findITerm Y]]
while {[llength $pending] > 0} {
  set output [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {![$sink isInputSignal] || [$master isBlock] || [$master isSequential]} {
      continue
    }
    if {![string match BUF* [$master getName]]} {
      continue
    }
    lappend free_cells $inst
    lappend pending [$inst findITerm Y]
  }
}

proc sram_pin_arrival {clock_cell} {
  set pin [get_pins [$clock_cell getName]/[expr {[$clock_cell findITerm GCLK] eq "NULL" ? "Y" : "GCLK"}]]
  set arrival 0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set arrival [expr {max($arrival, [get_property $load arrival_max_rise])}]
  }
  return $arrival
}

proc nearest_tree_cell {cells pin_x pin_y target allowance dbu} {
  set best ""
  set best_score 0
  foreach cell $cells {
    set arrival [get_property [get_pins [$cell getName]/Y] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lassign [$cell getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set score [expr {abs($arrival + $allowance - $target) + 0.5 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $cell
      set best_score $score
    }
  }
  if {$best eq ""} {
    utl::error FLW 751 "No tree cell for an SRAM clock at $pin_x $pin_y."
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set attached {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm pin_x pin_y
  set best [nearest_tree_cell $free_cells $pin_x $pin_y $target 40.0 $dbu]
  set clock_cell [$iterm getInst]
  set name "[$clock_cell getName]_[[$iterm getMTerm] getName]_clock"
  set copy [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set copy_net [odb::dbNet_create $block $name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $iterm connect $copy_net
  $copy setLocation {*}[$best getLocation]
  $copy setPlacementStatus PLACED
  if {![[$clock_cell getMaster] isBlock]} {
    $clock_cell setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $clock_cell setPlacementStatus PLACED
    set gated_net [[$clock_cell findITerm GCLK] getNet]
    set driver [odb::dbInst_create $block [$best getMaster] ${name}_driver]
    set driver_net [odb::dbNet_create $block ${name}_pin]
    $driver_net setSigType CLOCK
    foreach load [$gated_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $driver_net
      }
    }
    [$driver findITerm A] connect $gated_net
    [$driver findITerm Y] connect $driver_net
    $driver setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $driver setPlacementStatus PLACED
    set clock_cell $driver
  } else {
    set clock_cell $copy
  }
  lappend attached [list $copy $clock_cell $best $pin_x $pin_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

# The first choice allows 40 ps from the tree cell's output to the SRAM pin. The second takes the
# delay that each SRAM clock then shows, which the wire to a far pin can double.
set gates 0
foreach entry $attached {
  lassign $entry copy clock_cell best pin_x pin_y
  set allowance [expr {[sram_pin_arrival $clock_cell] - [get_property [get_pins [$best getName]/Y] arrival_max_rise]}]
  set better [nearest_tree_cell $free_cells $pin_x $pin_y $target $allowance $dbu]
  if {$better ne $best} {
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect [[$better findITerm A] getNet]
    $copy setLocation {*}[$better getLocation]
  }
  if {$clock_cell ne $copy} {
    incr gates
  }
}
detailed_placement
estimate_parasitics -placement
foreach entry $attached {
  lassign $entry copy clock_cell
  utl::report [format "Clock tree: %s at %.1f ps" [$clock_cell getName] [sram_pin_arrival $clock_cell]]
}
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins back on the tree through copies of tree cells, $gates of them through their gate"

# RULE ON LONG CLOCK WIRES
# CLOCK_WIRE_RULE gives every tree net over 50 um a rule of double spacing on M4 to M7 (spacing),
# or none, with which the tree builder adds no rule of its own either. Release 1.1's rule of double width as well was not kept by the detailed router, which
# wrote those wires at the least width, as taper and without the spacing (runs/clock_slew.rst).
if {$::env(CLOCK_WIRE_RULE) eq "spacing"} {
  create_ndr -name KSE_CLOCK_SPACING -spacing {M4:M7 *2}
  set pending [list [[$block findBTerm core_clk] getNet]]
  array set walked {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [info exists walked([$net getName])]} {
      continue
    }
    set walked([$net getName]) 1
    set box [$net getTermBBox]
    if {double([$box dx] + [$box dy]) / $dbu > 50.0} {
      assign_ndr -ndr KSE_CLOCK_SPACING -net [$net getName]
    }
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {![$sink isInputSignal] || [$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
      }
      foreach output [[$sink getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
} elseif {$::env(CLOCK_WIRE_RULE) ne "none"} {
  utl::error FLW 754 "CLOCK_WIRE_RULE is '$::env(CLOCK_WIRE_RULE)', not spacing or none."
}

# The tree builder gives its upper levels a rule of its own unless told none, so the report
# counts what the database holds.
array set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    incr ruled([$rule getName])
  }
}
set rules [lmap name [lsort [array names ruled]] {
  set rule [$block findNonDefaultRule $name]
  set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer M5]]
  format "%s on %d nets (M5 width %.3f, spacing %.3f um)" $name $ruled($name) \
    [expr {double([$layer_rule getWidth]) / $dbu}] [expr {double([$layer_rule getSpacing]) / $dbu}]
}]
if {[llength $rules] == 0} {
  utl::report "Clock tree: no non-default rule in the layout, every tree wire at the layer's own width and spacing"
} else {
  utl::report "Clock tree: non-default rules in the layout: [join $rules {; }]"
}

# TREE REPORT
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# TIMING REPAIR AFTER THE TREE
# Setup is repaired at the slow corner, hold at both.
repair_timing_helper -setup
repair_timing_helper -hold

# INPUT HOLD AGAINST AN IDEAL EDGE
# The hand-off views time the inputs from an ideal edge, without the constraints' driving cell, and
# release 1.1's views read +0.6 ps of hold at FF on ingress_data[189]. Hold at the ingress, event
# and scan inputs is repaired once more with their early arrival taken INPUT_HOLD_ALLOWANCE_PS
# sooner, and the constraints' own arrival, from the same reference pin, is then set back.
# egress_ready and cancel_credit stay out, because their port buffers also start setup paths with
# little slack.
set input_ports {
  core_clk {ingress_data[*] ingress_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
  os_clk {event_data[*] event_valid scan_in[15]}
}
foreach {clock ports} $input_ports {
  set reference($clock) [at_mean_arrival $clock]
  set_input_delay {*}$reference($clock) -min -$::env(INPUT_HOLD_ALLOWANCE_PS) [get_ports $ports]
}
repair_timing_helper -hold
foreach {clock ports} $input_ports {
  set_input_delay {*}$reference($clock) -min 0 [get_ports $ports]
}
detailed_placement
utl::info FLW 752 "Placement violations [check_placement -verbose]."

# FUNCTIONAL TIMING REPORT
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/4_cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/4_cts_hold_ends.rpt
unset_case_analysis [get_ports scan_en]
