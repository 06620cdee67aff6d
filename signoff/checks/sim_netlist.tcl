source [file join [file dirname [info script]] layout_session.tcl]

set output [input_value OUTPUT]

# NAMES FOR THE SIMULATOR
# Verilator refuses a net that shares its name with an instance, as the clock-tree scripts leave
# some. Such a net takes a suffix in this copy only, and keeps its activity under the new name.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
write_verilog $output
puts "INFO $renamed nets renamed for the simulator"
puts "PASS wrote $output"
