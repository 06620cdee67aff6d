source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# FINAL DESIGN AT ONE CORNER
# The session loads a single corner, since with several the slow clock-to-output goes into every
# view. The constraints are read as after the tree, so the port delays count from the registers'
# mean clock arrival.
set corner $::env(CORNERS)
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/kse_$corner.spef
read_spef $::env(RESULTS_DIR)/kse_$corner.spef

# TIMING MODEL
write_timing_model -library_name kse_$corner -cell_name kse $::env(RESULTS_DIR)/kse_$corner.lib

# ABSTRACT AND CONSTRAINTS
# These do not depend on the corner and are written once, in the slow corner's session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/kse.lef
  write_sdc -no_timestamp $::env(RESULTS_DIR)/kse.sdc
}
