source [file join [file dirname [info script]] layout_session.tcl]

set layer_rc [input_files LAYER_RC]
set route_settings [input_files GLOBAL_ROUTE_TCL]
set sdc [input_files SDC]
set out [input_value OUT_DIR]
file mkdir $out

# SESSION AS AT THE FLOW'S GLOBAL ROUTE
# This script runs in the flow's own router, whose estimate the flow uses. As in the flow, the RC
# set and the constraints are read first, clocks are propagated, and the router is timing-driven.
# Liberty must be read, since the set's values are in its units.
if {![info exists ::env(LIBS)] || $::env(LIBS) eq ""} {
  fail_check "no Liberty given, so the RC set has no units"
}
source $layer_rc
read_sdc $sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The wires are removed, and the same placement is routed again with the flow's settings: its
# layer hook, pin access, and the stock global-route arguments.
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
if {$wired == 0} {
  fail_check "$::env(DEF) has no routed wires"
}
source $route_settings
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5
report_wire_length -net * -global_route -verbose -file $out/global_lengths.txt

# ESTIMATE WITH THE RC SET
estimate_parasitics -global_routing -spef_file $out/estimated.spef

# ONE LAYER AT A TIME
# The estimate is linear in each layer's capacitance per micron. With one layer at 1 and the rest
# at 0, each net's estimated capacitance is its estimated length on that layer, which the fit uses.
# Only the fit asks for these, by naming the layers in BASIS_LAYERS.
set basis_layers {}
if {[info exists ::env(BASIS_LAYERS)]} {
  set basis_layers $::env(BASIS_LAYERS)
}
foreach layer $basis_layers {
  foreach other $basis_layers {
    set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing -spef_file $out/basis_$layer.spef
}
puts "PASS $wired nets routed again and estimated at global route into $out"
