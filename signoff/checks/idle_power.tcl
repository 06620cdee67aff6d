source [file join [file dirname [info script]] layout_session.tcl]

set scope [input_value SCOPE]
set limit [input_value LIMIT_PCT]
set minimum_annotated [input_value MIN_ANNOTATED_PCT]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc [input_files SDC]
set_propagated_clock [all_clocks]
read_parasitics SPEF

# POWER OF EACH RUN
# Standard-cell power is the total less the macros and pads. Each run's activity must cover most
# pins, or the timer's default activity would stand in for the simulation.
foreach run {idle workload} {
  read_saif -scope $scope [input_files [string toupper $run]_SAIF]

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]
      || ![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
    fail_check "cannot read the activity annotation of the $run run: $annotation"
  }
  set pins [expr {$annotated + $unannotated}]
  set annotated_pct [expr {100.0 * $annotated / max($pins, 1)}]
  puts [format "INFO %s: activity on %d of %d pins (%.1f%%)" $run $annotated $pins $annotated_pct]
  if {$annotated_pct < $minimum_annotated} {
    fail_check [format "%s activity covers %.1f%% of pins (at least %s%%)" $run $annotated_pct $minimum_annotated]
  }

  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> group_power]
        || ![string is double -strict $group_power]} {
      fail_check "no $group power for the $run run in: $report"
    }
    set power($run,$group) $group_power
  }
  set cells($run) [expr {$power($run,Total) - $power($run,Macro) - $power($run,Pad)}]
  puts [format "FIGURE %s_cell_power_mw %.4f" $run [expr {1000.0 * $cells($run)}]]
  puts [format "INFO %s: total %.4f mW, macros %.4f mW, clock %.4f mW" $run \
    [expr {1000.0 * $power($run,Total)}] [expr {1000.0 * $power($run,Macro)}] [expr {1000.0 * $power($run,Clock)}]]
}

# VERDICT
if {$cells(workload) <= 0} {
  fail_check "no standard-cell power in the workload run"
}
set ratio [expr {100.0 * $cells(idle) / $cells(workload)}]
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio]
if {$ratio <= $limit} {
  puts [format "PASS idle standard-cell power %.2f%% of the workload's (at most %s%%)" $ratio $limit]
  exit 0
}
puts [format "FAIL idle standard-cell power %.2f%% of the workload's (at most %s%%)" $ratio $limit]
exit 1
