proc fail_check {text} {
  puts "FAIL $text"
  exit 1
}

proc input_files {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_check "input $name is not given"
  }
  foreach path $::env($name) {
    if {![file isfile $path] || ![file readable $path]} {
      fail_check "cannot read $name file $path"
    }
  }
  return $::env($name)
}

set out $::env(OUT_DIR)
file mkdir $out

# THE FLOW'S GLOBAL ROUTE
# The database that the flow wrote after global route and its repairs holds the routes that the
# flow estimated and repaired against. It is read as it is and never routed again. The SDC
# written with it names the slow library, so that library is read.
foreach liberty [input_files LIBS] {
  read_liberty $liberty
}
read_db [input_files ODB]
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail_check "no placed design in $::env(ODB)"
}
read_sdc [input_files SDC]
set_propagated_clock [all_clocks]
source [input_files LAYER_RC]

# ESTIMATE
if {[catch {estimate_parasitics -global_routing -spef_file $out/estimated.spef} message]} {
  fail_check "no estimate from the global routes of $::env(ODB): $message"
}
report_wire_length -net * -global_route -verbose -file $out/global_lengths.txt

# PINS OF EACH NET
# Nets that repair or the ECO made or rewired after global route are told apart by their pins.
set pins_file [open $out/global_pins.txt w]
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

# ONE LAYER AT A TIME
# The estimate is linear in each layer's capacitance per micron. With one layer at 1 and the rest
# at 0, each net's estimated capacitance is its estimated length on that layer, which the fit uses.
set basis_layers {}
if {[info exists ::env(BASIS_LAYERS)]} {
  set basis_layers $::env(BASIS_LAYERS)
}
foreach layer $basis_layers {
  foreach other $basis_layers {
    set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
  }
  estimate_parasitics -global_routing -spef_file $out/basis_$layer.spef
}
puts "PASS the flow's global routes of [llength [$block getNets]] nets estimated into $out"
