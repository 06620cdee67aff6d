set block [ord::get_db_block]

# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Each SRAM clock pin gets a copy of the cell that drives the nearest register of its old clock net,
# fed from the same net, so the SRAM is clocked at the registers' level. The copy stands beside
# that cell, where the tree built its input wire. Placed at the SRAM pin instead, its input wire
# ran across the bank and read 70.2 ps of slew at the slow corner, over the 70 ps limit.
set copies 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm sinks
  lassign [$iterm getAvgXY] placed pin_x pin_y
  set best ""
  set best_distance 0
  foreach sink $sinks {
    set clock_pin [$sink findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$sink getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 751 "No register tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
  }
  set leaf_net [[$best findITerm CLK] getNet]
  set leaf_driver ""
  foreach other [$leaf_net getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_driver [$other getInst]
    }
  }
  if {$leaf_driver eq ""} {
    $iterm connect $leaf_net
    continue
  }
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_clock"
  set copy [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_buffer]
  set copy_net [odb::dbNet_create $block $name]
  $copy_net setSigType CLOCK
  foreach term [$leaf_driver getITerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL"} {
      continue
    }
    set copy_term [$copy findITerm [[$term getMTerm] getName]]
    if {[$term isOutputSignal]} {
      $copy_term connect $copy_net
    } else {
      $copy_term connect [$term getNet]
    }
  }
  $iterm connect $copy_net
  $copy setLocation {*}[$leaf_driver getLocation]
  $copy setPlacementStatus PLACED
  incr copies
}
global_connect
detailed_placement
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins back on the tree, $copies through their own leaf cell"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the port registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

# scan_en stays free for repair, as after the floorplan.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks os_clk]

# TREE REPORT
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# TIMING REPAIR AFTER THE TREE
# Setup is repaired at the slow corner, hold at both.
repair_timing_helper -setup
repair_timing_helper -hold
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
