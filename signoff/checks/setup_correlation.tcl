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
    pin_access
    global_route -congestion_iterations 30 -congestion_report_iter_step 5
    source [input_files LAYER_RC]
    estimate_parasitics -global_routing
  }
  extracted {
    read_parasitics SPEF
  }
}

# WORST SETUP SLACK
# The worst slack comes in the session's time unit, which the kit's Liberty gives in ps.
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {![string is double -strict $slack]} {
  fail_check "cannot read the worst setup slack: $slack"
}
puts [format "FIGURE setup_wns_ps_%s %.2f" $stage $slack]
puts [format "PASS setup slack at %s read" $stage]
