source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DATABASE) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# ESTIMATE
# The stage's own estimate: from the placement for the clock tree, from the global routes after
# them. One SPEF a scene is written, NAME_slow.spef and NAME_fast.spef.
if {$::env(STAGE_ESTIMATE) eq "placement"} {
  estimate_parasitics -placement -spef_file $::env(STAGE_SPEF)
} elseif {$::env(STAGE_ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing -spef_file $::env(STAGE_SPEF)
} else {
  utl::error FLW 791 "STAGE_ESTIMATE is '$::env(STAGE_ESTIMATE)', not placement or global_routing."
}
write_def $::env(STAGE_DEF)
