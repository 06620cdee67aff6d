source [file join [file dirname [info script]] layout_session.tcl]

set stage [input_value STAGE]
if {$stage ni {place cts global_route extracted}} {
  fail_check "unknown stage $stage"
}

# CONSTRAINTS
# Placement sees ideal clocks. From the clock tree on, the port budgets follow the tree.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc [input_files SDC]
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# PARASITICS AS THE STAGE SEES THEM
switch -- $stage {
  place -
  cts {
    source [input_files LAYER_RC]
    estimate_parasitics -placement
  }
  global_route {
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    source [input_files GLOBAL_ROUTE_TCL]
    global_route -congestion_iterations 30
    source [input_files LAYER_RC]
    estimate_parasitics -global_routing
  }
  extracted {
    read_parasitics SPEF
  }
}

# WORST SETUP SLACK
sta::redirect_string_begin
report_worst_slack -max
set report [sta::redirect_string_end]
if {![regexp {worst slack max\s+(-?[0-9.]+)} $report -> slack]} {
  fail_check "cannot read the worst setup slack from: $report"
}
puts [format "FIGURE setup_wns_ps_%s %.2f" $stage $slack]
puts [format "PASS setup slack at %s read" $stage]
