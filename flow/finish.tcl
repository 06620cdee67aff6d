# PARASITICS AT EACH CORNER
# The stock report reads the extracted parasitics once for all corners, which left fast-corner hold
# a few picoseconds off sign-off. Each corner reads them on its own here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# FUNCTIONAL TIMING
# Reported with scan_en at 0, as the functional constraints have it.
set_case_analysis 0 [get_ports scan_en]
set summary [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach corner $::env(CORNERS) {
  foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
    puts $summary [format "%-5s %-5s worst slack %s ps" $corner $side $slack]
  }
  report_checks -path_delay max -corner $corner -group_path_count 100 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/6_final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 100 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/6_final_hold_$corner.rpt
  report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/6_final_limits_$corner.rpt
}
puts $summary "setup tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $summary "hold tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
close $summary
report_clock_skew
report_clock_latency
unset_case_analysis [get_ports scan_en]
utl::info FLW 771 "Final timing by corner:\n[exec cat $::env(REPORTS_DIR)/6_final_corners.rpt]"
