set script [file normalize [info script]]

proc fail {text} {
  puts "FAIL $text"
  puts "APPROVED CELLS FAIL"
  exit 1
}

proc read_lines {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

foreach name {APPROVED_CELLS BARRED_CELLS MACRO_CELLS CELL_DATABASES SPARE_SCRIPT SPARE_GROUPS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set databases $::env(CELL_DATABASES)
if {![llength $databases]} {
  fail "no database given"
}
if {[info exists ::env(SPARE_REACH_DATABASE)]
    && [file normalize $::env(SPARE_REACH_DATABASE)] ni [lmap path $databases { file normalize $path }]} {
  fail "the spare reach database $::env(SPARE_REACH_DATABASE) is not among those checked"
}

# KIT LISTS
foreach cell [read_lines $::env(APPROVED_CELLS)] {
  if {[string trim $cell] ne ""} {
    set approved([string trim $cell]) 1
  }
}
if {![array size approved]} {
  fail "no approved cell in $::env(APPROVED_CELLS)"
}
foreach line [read_lines $::env(BARRED_CELLS)] {
  if {[string trim $line] ne ""} {
    set barred([lindex [split $line \t] 0]) 1
  }
}
foreach cell $::env(MACRO_CELLS) {
  set macro($cell) 1
}

# SPARE PLAN
# The kinds, their flavour, the tie and the clock port are read from the placement hook that puts
# the spares in, so that the plan is written once.
set spare_text [join [read_lines $::env(SPARE_SCRIPT)] \n]
if {![regexp {\nset kinds \{([^\}]*)\}} $spare_text -> spare_kinds]
    || ![regexp {\nset flavour (\S+)} $spare_text -> spare_flavour]
    || ![regexp {findMaster (\w+)\$flavour\]} $spare_text -> spare_tie]
    || ![regexp {findBTerm (\w+)\]} $spare_text -> spare_clock]} {
  fail "cannot read the spare kinds, flavour, tie or clock port from $::env(SPARE_SCRIPT)"
}
if {![string is integer -strict $::env(SPARE_GROUPS)] || $::env(SPARE_GROUPS) < 1} {
  fail "SPARE_GROUPS is not a count: $::env(SPARE_GROUPS)"
}
if {![llength $spare_kinds] || [llength $spare_kinds] % 2} {
  fail "the spare kinds in $::env(SPARE_SCRIPT) are not pairs of kind and count"
}
foreach {kind count} $spare_kinds {
  if {![string is integer -strict $count] || $count < 1} {
    fail "spare kind $kind has no count in $::env(SPARE_SCRIPT)"
  }
  for {set copy 1} {$copy <= $count} {incr copy} {
    set spare_master([string tolower $kind]_$copy) $kind$spare_flavour
  }
}
set spare_master(tie) $spare_tie$spare_flavour

# The stage is named by its flow variant and file, such as base/3_place.
proc stage_name {path} {
  return "[file tail [file dirname $path]]/[file rootname [file tail $path]]"
}

# The spares come in with the hook of 3_3_place_gp. Every later database, and any database whose
# name has no stage number, must hold them.
proc holds_spares {path} {
  set stem [file rootname [file tail $path]]
  if {[regexp {^(\d+)_(\d+)_} $stem -> major minor]} {
    return [expr {$major * 100 + $minor >= 303}]
  }
  if {[regexp {^(\d+)_} $stem -> major]} {
    return [expr {$major >= 3}]
  }
  return 1
}

proc worst_kinds {counts} {
  set kinds [lsort -stride 2 -index 1 -integer -decreasing $counts]
  return [join [lmap {kind count} [lrange $kinds 0 9] { set text "$kind $count" }] ", "]
}

# SEVERAL DATABASES
# A session holds one database, so each stage is checked in a session of its own. A session that
# ends without a verdict fails its stage.
if {[llength $databases] > 1} {
  if {[info exists ::env(SPARE_REACH_DATABASE)]} {
    set reach_database [file normalize $::env(SPARE_REACH_DATABASE)]
  }
  set failed {}
  foreach path $databases {
    set stage [stage_name $path]
    if {![file exists $path]} {
      puts "FAIL $stage: no database $path"
      lappend failed $stage
      continue
    }
    set ::env(CELL_DATABASES) [list $path]
    if {[info exists reach_database] && [file normalize $path] eq $reach_database} {
      set ::env(SPARE_REACH_DATABASE) $reach_database
    } else {
      unset -nocomplain ::env(SPARE_REACH_DATABASE)
    }
    catch {exec [info nameofexecutable] -exit -no_init -threads 1 $script 2>@1} output
    set verdict ""
    foreach line [split $output \n] {
      if {[regexp {^(FIGURE|INFO|PASS|FAIL) } $line]} {
        puts $line
      }
      regexp {^APPROVED CELLS (PASS|FAIL)$} $line -> verdict
    }
    if {$verdict ne "PASS"} {
      if {$verdict eq ""} {
        puts "FAIL $stage: the check stopped without a verdict"
        puts [join [lrange [split [string trim $output] \n] end-4 end] \n]
      }
      lappend failed $stage
    }
  }
  if {[llength $failed]} {
    puts "INFO [llength $databases] databases, [llength $failed] failed: [join $failed {, }]"
    puts "APPROVED CELLS FAIL"
    exit 1
  }
  puts "INFO [llength $databases] databases, none failed"
  puts "APPROVED CELLS PASS"
  exit 0
}

# ONE DATABASE
set path [lindex $databases 0]
set stage [stage_name $path]
if {![file exists $path]} {
  fail "$stage: no database $path"
}
if {[catch {read_db $path} message]} {
  fail "$stage: cannot read $path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$stage: no block in $path"
}

set instances 0
set macros 0
set spares 0
set physical 0
set barred_count 0
set unknown_count 0
set barred_kinds {}
set unknown_kinds {}
set examples {}
set spare_insts {}
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set kind [$master getName]
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts $inst
  }
  if {[info exists approved($kind)]} {
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}
        || [string match ENDCAP* [$master getType]] || [string match DECAP* $kind]} {
      incr physical
    }
    continue
  }
  if {[$master isBlock] && [info exists macro($kind)]} {
    incr macros
    continue
  }
  if {[llength $examples] < 3} {
    lappend examples "[$inst getName] ($kind)"
  }
  if {[info exists barred($kind)]} {
    incr barred_count
    dict incr barred_kinds $kind
  } else {
    incr unknown_count
    dict incr unknown_kinds $kind
  }
}
if {$instances == 0} {
  fail "$stage: no instances in $path"
}

puts "FIGURE barred_cells $stage $barred_count"
puts "INFO $stage: $instances instances, [expr {$instances - $macros - $barred_count - $unknown_count}] approved\
  (of which $physical tap, fill, decap or tie and $spares spare), $macros macros, $barred_count barred,\
  $unknown_count unknown"
if {$barred_count} {
  puts "INFO $stage barred kinds: [worst_kinds $barred_kinds]"
}
if {$unknown_count} {
  puts "INFO $stage kinds neither approved nor barred: [worst_kinds $unknown_kinds]"
}
if {[llength $examples]} {
  puts "INFO $stage first misses: [join $examples {, }]"
}
set failures {}
if {$barred_count || $unknown_count} {
  lappend failures "$barred_count barred and $unknown_count unknown cells"
}

# SPARE CELLS
# The clock of a spare flop is traced up through buffers, inverters and clock gates to a port.
# Before the tree is built the clock net has no clock type, so the type can't be read instead.
proc clock_source {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[string match spare_*_low [$net getName]]} {
      return "tie net [$net getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      return [expr {[llength $ports] ? "port [join $ports ,]" : "undriven net [$net getName]"}]
    }
    set inst [$driver getInst]
    set kind [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $kind]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return "[$inst getName] ($kind)"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "a chain of more than 64 cells"
}

set spare_misses {}
set spare_counts {}
set groups {}
foreach inst $spare_insts {
  set name [$inst getName]
  set kind [[$inst getMaster] getName]
  dict incr spare_counts [string map [list $spare_flavour ""] $kind]
  if {![regexp {^(spare_\d+_\d+)_(.+)$} $name -> group member] || ![info exists spare_master($member)]} {
    lappend spare_misses "$name ($kind) is not a planned spare"
    continue
  }
  dict lappend groups $group $member
  if {$kind ne $spare_master($member)} {
    lappend spare_misses "$name is $kind, not $spare_master($member)"
  }
  set low ${group}_low
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin $name/[$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getIoType] ne "INPUT"} {
      if {$member ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend spare_misses "$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      lappend spare_misses "$pin is unconnected"
    } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      set source [clock_source $net]
      if {$source ne "port $spare_clock"} {
        lappend spare_misses "$pin is on [$net getName], which comes from $source, not port $spare_clock"
      }
    } elseif {[$net getName] ne $low} {
      lappend spare_misses "$pin is on [$net getName], not $low"
    }
  }
}

# Each group's low net has the group's tie as its one driver and loads spare inputs only.
foreach group [lsort -dictionary [dict keys $groups]] {
  foreach member [lsort -dictionary [array names spare_master]] {
    if {$member ni [dict get $groups $group]} {
      lappend spare_misses "${group}_$member is missing"
    }
  }
  set low [$block findNet ${group}_low]
  if {$low eq "NULL"} {
    lappend spare_misses "${group}_low is missing"
    continue
  }
  set drivers [lmap bterm [$low getBTerms] { string cat "port " [$bterm getName] }]
  foreach iterm [$low getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      lappend drivers $pin
    } elseif {![string match spare_* [[$iterm getInst] getName]]} {
      lappend spare_misses "${group}_low reaches $pin"
    }
  }
  if {[llength $drivers] != 1 || ![string match ${group}_tie/* [lindex $drivers 0]]} {
    lappend spare_misses "${group}_low is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not ${group}_tie"
  }
}

# Counts by kind against the plan
set groups_wanted $::env(SPARE_GROUPS)
set summary {}
foreach {kind count} [concat $spare_kinds [list $spare_tie 1]] {
  set found [expr {[dict exists $spare_counts $kind] ? [dict get $spare_counts $kind] : 0}]
  lappend summary "$kind $found"
  if {$found != $groups_wanted * $count} {
    set spare_misses [linsert $spare_misses 0 "$found $kind, not [expr {$groups_wanted * $count}]"]
  }
  dict unset spare_counts $kind
}
dict for {kind found} $spare_counts {
  lappend summary "$kind $found"
}
if {[dict size $groups] != $groups_wanted} {
  set spare_misses [linsert $spare_misses 0 "[dict size $groups] spare groups, not $groups_wanted"]
}

if {![llength $spare_insts]} {
  if {[holds_spares $path]} {
    puts "INFO $stage spares: none"
    lappend failures "no spare cell, where the plan has $groups_wanted groups from 3_3_place_gp on"
    set spare_misses {}
  } else {
    puts "INFO $stage spares: none, as planned before 3_3_place_gp"
    set spare_misses {}
  }
} else {
  puts "INFO $stage spares: [llength $spare_insts] cells in [dict size $groups] groups, [join $summary {, }]"
}
foreach miss [lrange $spare_misses 0 9] {
  puts "FAIL $stage: $miss"
}
if {[llength $spare_misses] > 10} {
  puts "INFO $stage: [expr {[llength $spare_misses] - 10}] more spare misses"
}
if {[llength $spare_misses]} {
  lappend failures "[llength $spare_misses] spare misses"
}

# SPARE REACH
# The farthest point of the core outside the macros and their 3 um halo from the nearest group,
# on a 1 um grid. A group's place is the mean of its cells' centres as they were legalized.
if {[info exists ::env(SPARE_REACH_DATABASE)]
    && [file normalize $path] eq [file normalize $::env(SPARE_REACH_DATABASE)] && [dict size $groups]} {
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(3.0 * $dbu)}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set centres {}
  foreach group [dict keys $groups] {
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    foreach inst $spare_insts {
      if {[string match ${group}_* [$inst getName]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr cells
      }
    }
    if {$cells} {
      lappend centres [list $group [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
    }
  }
  set core [$block getCoreArea]
  set farthest -1
  for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $dbu} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $dbu} {
      set outside 1
      foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set outside 0
          break
        }
      }
      if {!$outside} {
        continue
      }
      set nearest Inf
      foreach centre $centres {
        lassign $centre group centre_x centre_y
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_group $group
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_point [list $x $y $nearest_group]
      }
    }
  }
  if {[llength $centres] != [dict size $groups]} {
    lappend failures "[expr {[dict size $groups] - [llength $centres]}] spare groups without a placed cell"
  }
  if {$farthest < 0} {
    lappend failures "no core point for the spare reach"
  } else {
    lassign $farthest_point x y group
    puts [format "FIGURE spare_reach_um %s %.1f" $stage [expr {$farthest / $dbu}]]
    puts [format "INFO %s spare reach: %d groups placed, farthest core point (%.1f, %.1f) um is %.1f um from %s" \
      $stage [llength $centres] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$farthest / $dbu}] $group]
  }
}

if {[llength $failures]} {
  fail "$stage: [join $failures {, }]"
}
puts "PASS $stage: every instance is an approved cell or a macro[expr {[llength $spare_insts] ? ", and the spares are as planned" : ""}]"
puts "APPROVED CELLS PASS"
exit 0
