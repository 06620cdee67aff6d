source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED LAYOUT FROM DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# CUT RESISTANCE
# The technology LEF and the extraction rules give the cuts no resistance, which would halve every
# net's resistance. The vias take the RC set's values, which are those that sign-off gives them.
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
set corner $::env(CORNERS)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/kse_$corner.spef
