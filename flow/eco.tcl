source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DESIGN
# The ECO starts from the routed and extracted design of the base run and writes its own filled
# database, from which the stock final report and GDS merge go on.
set base [file join [file dirname $::env(RESULTS_DIR)] base]
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS AT EACH CORNER
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# TIMING BEFORE
set_case_analysis 0 [get_ports scan_en]
foreach corner $::env(CORNERS) {
  foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    utl::info FLW 781 [format "Before the ECO, %s %s worst slack %.1f ps." $corner $side [sta::time_sta_ui [$path slack]]]
  }
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_4_eco_limits_before.rpt
unset_case_analysis [get_ports scan_en]

# CONNECTIONS BEFORE
# Each net is known by its pins with their cells' masters and places. A net whose pins change,
# move or sit on a resized cell loses its wires below, and detailed routing lays them again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set signature([$net getName]) [net_signature $net]
  }
}

# PORT BUFFERS
# Setup repair may rebuild the logic behind an input port and drop the port's buffer or inverter,
# which leaves the port loaded by logic. Such a port gets its buffer back, next to its pin and kept by
# dont_touch, ahead of the timing repair.
remove_fillers
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set rebuffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    set inputs [llength [lsearch -all [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"}
    }] 1]]
    if {$inputs == 1 && ![$master isSequential]} {
      continue
    }
  }
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name ${name}_port_buffer -net_name ${name}_port_net]
  set_dont_touch $buffer
  utl::info FLW 783 "ECO: port [$bterm getName] gets its buffer back."
  incr rebuffered
}
utl::info FLW 784 "ECO: $rebuffered input ports buffered again."

# REPAIR
# scan_en stays free, so the shift paths into SI keep their hold repair.
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
detailed_placement
check_placement

# TOUCHED NETS
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists signature($name)] || $signature($name) ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 782 "ECO: $touched nets lose their wires and are routed again."

# ROUTE AGAIN
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
