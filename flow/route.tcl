# ROUTING GATE
# Repair on routed wires closes only small misses, so detailed routing starts only when the
# functional setup slack on global-route wires is within 3% of the core period.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set period [get_property [get_clocks core_clk] period]
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports scan_en]
utl::info FLW 761 [format "Setup slack at global route %.1f ps, routing gate %.1f ps." $worst [expr {-0.03 * $period}]]
if {$worst < -0.03 * $period} {
  utl::error FLW 762 "Setup misses by [format %.1f [expr {-$worst}]] ps at global route: repair before detailed routing."
}

# GRID CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net
}
