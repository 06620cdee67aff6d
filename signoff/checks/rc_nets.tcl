source [file join [file dirname [info script]] layout_session.tcl]

set rules [input_files RCX_RULES]
set layer_rc [input_files LAYER_RC]
set route_settings [input_files GLOBAL_ROUTE_TCL]
set out [input_value OUT_DIR]
file mkdir $out

# EXTRACTION
# The routed wires are extracted with the platform's rules, as sign-off does.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  fail_check "$::env(DEF) has no routed wires"
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rules
write_spef $out/extracted.spef
report_wire_length -net * -detailed_route -file $out/routed_lengths.txt

# GLOBAL ROUTE
# The wires are removed, and the same placement is routed again with the flow's own settings.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $route_settings
global_route -congestion_iterations 30
report_wire_length -net * -global_route -verbose -file $out/global_lengths.txt

# ESTIMATE WITH THE RC SET
source $layer_rc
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
puts "PASS $routed routed nets extracted and estimated at global route into $out"
