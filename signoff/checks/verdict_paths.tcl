source [file join [file dirname [info script]] layout_session.tcl]

set corner [input_value CORNER]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc [input_files SDC]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_parasitics SPEF

# SLACK AT THE VERDICT REGISTER
# The verdict byte ECO changes the logic into l4_verdict[6] and loads every L3 hit and kind
# flip-flop once more, and the hit vector also feeds the pick into the other seven bits. Each
# bit's D pin is read, setup at the slow corner and hold at the fast one, with the start of its
# worst path. A report for the run records: the sign-off's timing judges these paths. A pin
# without a slack is not timed, and the report then ends in a failure.
set kind [expr {$corner eq "FF" ? "hold" : "setup"}]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set worst ""
set untimed 0
for {set bit 7} {$bit >= 0} {incr bit -1} {
  set pin [get_pins "u_lookup.l4_verdict\\\[$bit\\\]\$_DFF_P_/D"]
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL l4_verdict\[$bit\]/D has no $kind path at $corner"
    incr untimed
    continue
  }
  set slack [sta::time_sta_ui [$path slack]]
  puts [format "INFO l4_verdict\[%d\]/D %s slack %.1f ps at %s from %s" $bit $kind $slack $corner \
    [get_full_name [get_property $path startpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$untimed > 0} {
  exit 1
}
puts [format "PASS verdict register timed for %s at %s, worst %.1f ps" $kind $corner $worst]
