# SPARE CELLS
# Detailed placement has made the spare groups legal. They stay where they are from now on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# SETUP REPAIR AFTER PLACEMENT
# Hold waits for the clock tree, so only setup is repaired here, then the cells are legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 741 "Placement violations [check_placement -verbose]."

# FUNCTIONAL TIMING REPORT
# Reported with scan_en at 0, as the functional constraints have it.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_setup_paths.rpt
unset_case_analysis [get_ports scan_en]

# POWER GRID DROP
# Each SRAM is taken at 4 mW, as if accessed every cycle, and the cells at the timer's estimate.
# The supply comes in over the M9 straps, which are the block's supply pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}

# PLACEMENT CHECKS
# The flow stops here on a cut-off supply or on an endpoint without a constraint.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set setup_report $::env(REPORTS_DIR)/3_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report [open $setup_report]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  utl::error FLW 742 "Constraints leave gaps, see $setup_report:\n$findings"
}
