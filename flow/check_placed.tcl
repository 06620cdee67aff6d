source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The committed constraints are read, not the database's copy, so the check judges them as
# committed. The bad case of the check gives a damaged copy in CHECK_SDC.
if {[info exists ::env(CHECK_SDC)]} {
  source $::env(CHECK_SDC)
} else {
  source $::env(SDC_FILE)
}

set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS $text"
}

# LEGAL PLACEMENT
if {[catch {check_placement -verbose} message]} {
  miss "placement: $message"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  miss "macros: [llength $macros] found, 8 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    miss "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      miss "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin of every instance must sit on VDD or VSS, and each net must reach its pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    miss "grid $net_name: $message"
  }
}

# CONSTRAINTS
# A constraint that matches nothing stops the SDC above with an error. The timer lists every
# unconstrained endpoint and every register clock pin without a clock.
sta::with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock
}
foreach line [split $setup_text "\n"] {
  if {[regexp -nocase {unconstrained endpoints|no clock} $line]} {
    miss "timing: [string trim $line]"
  }
}

# PLACED NETLIST
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $::env(RESULTS_DIR)/3_place.v

if {$misses} {
  puts "PLACED CHECK FAIL: $misses misses"
  exit 1
}
puts "PLACED CHECK PASS"
