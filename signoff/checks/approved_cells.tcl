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

foreach name {APPROVED_CELLS BARRED_CELLS MACRO_CELLS CELL_DATABASES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set databases $::env(CELL_DATABASES)
if {![llength $databases]} {
  fail "no database given"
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

# The stage is named by its flow variant and file, such as base/3_place.
proc stage_name {path} {
  return "[file tail [file dirname $path]]/[file rootname [file tail $path]]"
}

proc worst_kinds {counts} {
  set kinds [lsort -stride 2 -index 1 -integer -decreasing $counts]
  return [join [lmap {kind count} [lrange $kinds 0 9] { set text "$kind $count" }] ", "]
}

# SEVERAL DATABASES
# A session holds one database, so each stage is checked in a session of its own. A session that
# ends without a verdict fails its stage.
if {[llength $databases] > 1} {
  set failed {}
  foreach path $databases {
    set stage [stage_name $path]
    if {![file exists $path]} {
      puts "FAIL $stage: no database $path"
      lappend failed $stage
      continue
    }
    set ::env(CELL_DATABASES) [list $path]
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
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set kind [$master getName]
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
if {$barred_count || $unknown_count} {
  fail "$stage: $barred_count barred and $unknown_count unknown cells"
}
puts "PASS $stage: every instance is an approved cell or a macro"
puts "APPROVED CELLS PASS"
exit 0
