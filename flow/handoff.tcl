source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# SHIFT CONSTRAINTS
# The shift mode holds scan_en at 1, and a timer passes no clock edge through a clock gate whose
# test enable is a constant, which would leave every gated register untimed in a user's session.
# The hand-off copy therefore holds the scan flops' own enables at 1 and leaves the port free, so
# that every path times as in shift. The session writes these constraints alone.
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  read_db $::env(ODB_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  # The spare flops keep their scan enable tied low.
  foreach pin [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ SDFH* && name !~ spare_*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend scan_enables $pin
    }
  }
  if {[llength $scan_enables] == 0} {
    utl::error FLW 781 "No scan flop enable pins for the shift constraints."
  }
  set_case_analysis 1 $scan_enables
  utl::report "Shift constraints: case analysis on [llength $scan_enables] scan flop enables"
  write_sdc -no_timestamp $::env(RESULTS_DIR)/kse_shift.sdc
  exit
}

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
# The corner's SPEF is extracted beforehand, in a session of its own on the final DEF.
read_spef $::env(RESULTS_DIR)/kse_$corner.spef

# TIMING MODEL
write_timing_model -library_name kse_$corner -cell_name kse $::env(RESULTS_DIR)/kse_$corner.lib

# ABSTRACT AND CONSTRAINTS
# These do not depend on the corner and are written once, in the slow corner's session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/kse.lef
  write_sdc -no_timestamp $::env(RESULTS_DIR)/kse_func.sdc
}
