source [file join [file dirname [info script]] layout_session.tcl]

set scope [input_value SCOPE]
set limit [input_value LIMIT_PCT]
set minimum_annotated [input_value MIN_ANNOTATED_PCT]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc [input_files SDC]
set_propagated_clock [all_clocks]
read_parasitics SPEF

# CLOCK NETWORK GROUPS
# Each clock is traced in the layout from its port through buffers, inverters and clock gates.
# A driver of an SRAM clock pin gets a group of its own. Cells off the network are other logic.
proc clock_tree_cell {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc drives_macro {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

set group_names {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set port_names [lmap source [get_property $clock sources] {get_full_name $source}]
  set queue {}
  foreach port_name $port_names {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail_check "no net at the port $port_name of clock $clock_name"
    }
    lappend queue [list [$bterm getNet] 0]
  }
  set register_count 0
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gated
    if {[info exists seen_net([$net getId])]} {
      continue
    }
    set seen_net([$net getId]) 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set side [expr {$gated ? "behind" : "before"}]
      if {[$master isBlock]} {
        continue
      } elseif {[string match ICG* [$master getName]]} {
        set group "$clock_name clock gates"
        foreach next [output_nets $inst] {
          lappend queue [list $next 1]
        }
      } elseif {[clock_tree_cell $master]} {
        set nets [output_nets $inst]
        if {[drives_macro $nets]} {
          set group "$clock_name SRAM clock drivers"
        } else {
          set group "$clock_name tree $side the gates"
        }
        foreach next $nets {
          lappend queue [list $next $gated]
        }
      } elseif {[$master isSequential]} {
        set group [expr {$gated ? "$clock_name gated registers" : "$clock_name ungated registers"}]
        incr register_count
      } else {
        continue
      }
      if {![info exists group_of([$inst getName])]} {
        set group_of([$inst getName]) $group
        incr group_cells($group)
      }
    }
  }
  if {$register_count == 0} {
    fail_check "no register found on clock $clock_name"
  }
  foreach part {"tree before the gates" "SRAM clock drivers" "clock gates" "tree behind the gates"
      "ungated registers" "gated registers"} {
    set group "$clock_name $part"
    if {[info exists group_cells($group)]} {
      lappend group_names $group
    }
  }
}
lappend group_names "other logic"
array set group_cells {"other logic" ""}

# POWER OF EACH RUN
# Standard-cell power is the total less the macros and pads. Each run's activity must cover most
# pins, or the timer's default activity would stand in for the simulation.
set scene [sta::cmd_scene]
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

  # Every standard cell is priced on its own, and the groups must add up to the report's figure.
  foreach group $group_names {
    set internal($run,$group) 0.0
    set switching($run,$group) 0.0
  }
  set leakage($run) 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set timer_inst [sta::find_instance $name]
    if {$timer_inst eq "NULL" || $timer_inst eq ""} {
      fail_check "the timer does not know the instance $name"
    }
    lassign [sta::instance_power $timer_inst $scene] cell_internal cell_switching cell_leakage
    set group [expr {[info exists group_of($name)] ? $group_of($name) : "other logic"}]
    set internal($run,$group) [expr {$internal($run,$group) + $cell_internal}]
    set switching($run,$group) [expr {$switching($run,$group) + $cell_switching}]
    set leakage($run) [expr {$leakage($run) + $cell_leakage}]
  }
  set summed $leakage($run)
  foreach group $group_names {
    set summed [expr {$summed + $internal($run,$group) + $switching($run,$group)}]
  }
  if {abs($summed - $cells($run)) > 0.001 * abs($cells($run)) + 1e-9} {
    fail_check [format "the %s run's power groups add up to %.4f mW against %.4f mW of standard-cell power" \
      $run [expr {1000.0 * $summed}] [expr {1000.0 * $cells($run)}]]
  }
}

# BREAKDOWN
puts "INFO power by group in mW, internal + switching, with the share of each run's standard-cell power"
foreach group $group_names {
  set line [format "INFO %s" $group]
  set count $group_cells($group)
  if {$count ne ""} {
    append line [format " (%d %s)" $count [expr {$count == 1 ? "cell" : "cells"}]]
  }
  foreach run {idle workload} {
    append line [format ", %s %.4f + %.4f (%.1f%%)" $run [expr {1000.0 * $internal($run,$group)}] \
      [expr {1000.0 * $switching($run,$group)}] \
      [expr {100.0 * ($internal($run,$group) + $switching($run,$group)) / max($cells($run), 1e-12)}]]
  }
  puts $line
}
puts [format "INFO leakage of every standard cell, idle %.4f (%.1f%%), workload %.4f (%.1f%%)" \
  [expr {1000.0 * $leakage(idle)}] [expr {100.0 * $leakage(idle) / max($cells(idle), 1e-12)}] \
  [expr {1000.0 * $leakage(workload)}] [expr {100.0 * $leakage(workload) / max($cells(workload), 1e-12)}]]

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
