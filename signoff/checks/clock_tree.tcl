source [file join [file dirname [info script]] layout_session.tcl]

set corner [input_value CORNER]
set mode [input_value MODE]
set clock_name [input_value CLOCK]
set insertion_limit [input_value INSERTION_LIMIT_PS]
set skew_limit [input_value SKEW_LIMIT_PS]
set slew_information [input_value CLOCK_SLEW_INFO_PS]
set tag ${corner}_${mode}

# CONSTRAINTS AND PARASITICS
set sdc [input_files SDC]
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a clock gate whose test enable is held at 1, as shift mode
# holds scan_en. The constant is lifted for this check only, since a gate's clock arc and every
# latency figure are the same either way.
unset_case_analysis [get_ports scan_en]
read_parasitics SPEF

# CLOCK-PATH SLEW LIMIT
# A limit in the SDC binds at every corner and mode. Without one, the worst slew is only compared
# with the sign-off's figure for typical clock-pin slew.
set slew_limit ""
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s} "$line " -> slew_limit]} {
      close $channel
      fail_check "cannot read the clock-path slew limit in: $line"
    }
  }
}
close $channel

# TREE PINS
# The tree is walked from each clock port through buffers, inverters and clock gates down to the
# clock pins of registers and macros.
proc is_leaf {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal]} {
      set pin [get_pins -quiet [$inst getName]/[[$other getMTerm] getName]]
      if {$pin ne "" && [get_property $pin is_register_clock]} {
        return 1
      }
    }
  }
  return 0
}

set tree_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      fail_check "clock [get_name $clock] has no port in the layout"
    }
    lappend tree_pins $source
    set queue [list [$port getNet]]
    set seen([$port getNet]) 1
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend tree_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![$iterm isInputSignal] || [is_leaf $iterm]} {
          continue
        }
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen($next)]} {
            set seen($next) 1
            lappend queue $next
          }
        }
      }
    }
  }
}

# CLOCK SLEW
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || abs($slew) > 1e6} {
    fail_check "no slew at clock-tree pin [get_full_name $pin]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "FIGURE clock_slew_ps_%s %.1f" $tag $worst_slew]
puts [format "INFO worst clock slew %.1f ps at %s, %d tree pins" $worst_slew $worst_slew_pin [llength $tree_pins]]

# INSERTION AND SKEW
# Insertion is the late rising arrival at each clock pin, with the SDC's derates, counted from the
# core_clk port. Registers are judged together with the SRAM clock pins, which hang on the same
# tree, and each group is also reported alone.
set clock [get_clocks $clock_name]
if {$clock eq ""} {
  fail_check "no clock $clock_name in $sdc"
}
set register_pins [all_registers -clock_pins -clock $clock]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $register_pins] == 0 || [llength $macro_pins] == 0} {
  fail_check "$clock_name reaches [llength $register_pins] registers and [llength $macro_pins] SRAM clock pins"
}

foreach group {registers macros} {
  set low($group) ""
  set high($group) ""
}
set pins(registers) $register_pins
set pins(macros) $macro_pins
foreach group {registers macros} {
  foreach pin $pins($group) {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail_check "no $clock_name arrival at [get_full_name $pin]"
    }
    if {$low($group) eq "" || $arrival < $low($group)} {
      set low($group) $arrival
      set low_pin($group) [get_full_name $pin]
    }
    if {$high($group) eq "" || $arrival > $high($group)} {
      set high($group) $arrival
      set high_pin($group) [get_full_name $pin]
    }
  }
}
set insertion [expr {max($high(registers), $high(macros))}]
set skew [expr {$insertion - min($low(registers), $low(macros))}]

puts [format "FIGURE clock_insertion_ps_%s %.1f" $tag $insertion]
puts [format "FIGURE clock_skew_ps_%s %.1f" $tag $skew]
foreach group {registers macros} {
  puts [format "FIGURE clock_insertion_%s_ps_%s %.1f" $group $tag $high($group)]
  puts [format "FIGURE clock_skew_%s_ps_%s %.1f" $group $tag [expr {$high($group) - $low($group)}]]
  puts [format "INFO %s: %d clock pins, earliest %.1f ps at %s, latest %.1f ps at %s" $group \
    [llength $pins($group)] $low($group) $low_pin($group) $high($group) $high_pin($group)]
}

# VERDICT
set misses 0
proc judge {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::misses
  }
}
judge [expr {$insertion <= $insertion_limit}] [format "%s insertion %.1f ps (at most %s) at %s %s" $clock_name $insertion $insertion_limit $corner $mode]
judge [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps (at most %s) at %s %s" $clock_name $skew $skew_limit $corner $mode]
if {$slew_limit ne ""} {
  judge [expr {$worst_slew <= $slew_limit}] [format "clock slew %.1f ps (at most %s) at %s %s" $worst_slew $slew_limit $corner $mode]
} else {
  puts [format "INFO the SDC sets no clock-path slew limit; worst clock slew %.1f ps against %s ps" $worst_slew $slew_information]
}
exit [expr {$misses > 0}]
