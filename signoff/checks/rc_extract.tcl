source [file join [file dirname [info script]] layout_session.tcl]

set rules [input_files RCX_RULES]
set out [input_value OUT_DIR]
file mkdir $out

# EXTRACTION
# The routed wires are extracted with the platform's rules, as sign-off does, and each net's routed
# length is written for every layer.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  fail_check "$::env(DEF) has no routed wires"
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rules
write_spef $out/extracted.spef
report_wire_length -net * -detailed_route -verbose -file $out/routed_lengths.txt

# PINS OF EACH NET
set pins_file [open $out/routed_pins.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $pins_file "[$net getName] [join [lsort $pins] { }]"
}
close $pins_file
puts "PASS $routed routed nets extracted into $out"
