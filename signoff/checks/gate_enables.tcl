source [file join [file dirname [info script]] layout_session.tcl]

set corner [input_value CORNER]

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc [input_files SDC]
set_propagated_clock [all_clocks]
read_parasitics SPEF

# ENABLE SLACK OF EVERY GATE
# Setup is read at the slow corner and hold at the fast one. An enable without a slack is not
# timed, which would hide a gate from the sign-off's timing, so the report then ends in a failure.
set kind [expr {$corner eq "FF" ? "hold" : "setup"}]
set property [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
set untimed 0
set rows {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set slack [get_property [get_pins $name/ENA] $property]
  if {$slack eq "" || $slack eq "INF" || $slack eq "-INF"} {
    puts "FAIL $name enable has no $kind slack at $corner"
    incr untimed
    continue
  }
  set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/GCLK]] -filter "direction == input"]]
  lappend rows [list $slack $name $loads]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name loads
  puts [format "INFO %s enable %s slack %.1f ps at %s, %d loads on its clock" $name $kind $slack $corner $loads]
}
if {$untimed > 0} {
  exit 1
}
puts [format "PASS %d gate enables timed for %s at %s, worst %.1f ps" [llength $rows] $kind $corner \
  [lindex [lsort -real -index 0 $rows] 0 0]]
