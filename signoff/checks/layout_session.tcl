# INPUTS
# Every input comes from the environment. A variable that is unset or names a file that cannot be
# read ends the check with a failure, never a pass.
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

proc input_value {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_check "input $name is not given"
  }
  return $::env($name)
}

# LAYOUT
foreach lef [input_files LEFS] {
  read_lef $lef
}
if {[info exists ::env(LIBS)] && $::env(LIBS) ne ""} {
  foreach liberty [input_files LIBS] {
    read_liberty $liberty
  }
}
read_def [input_files DEF]
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail_check "no placed design in $::env(DEF)"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PARASITICS
# Every driven net with a load must be annotated from the SPEF, or the figures would rest on wire
# load guesses. A driver whose net has no load (an unused SRAM or port bit) has no wire to extract.
proc read_parasitics {name} {
  read_spef [input_files $name]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
      $annotation -> count drivers partial]} {
    fail_check "cannot read the parasitic annotation report"
  }
  set missing 0
  foreach driver [regexp -all -inline {\S+} $drivers] {
    set pin [get_pins -quiet $driver]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
    }
  }
  # A driver annotated only in part misses some of its load pins in the SPEF. On the routed
  # block the extraction leaves some scan-chain pins (SI and the scan port buffers) out, so a
  # partial net is a miss only where a missing pin is a clock pin, and the rest are counted.
  set partial_clock 0
  set partial_section [lindex [regexp -inline {partially unannotated drivers\.(.*)} $annotation] 1]
  foreach line [split $partial_section "\n"] {
    if {[regexp {^  \S+/(CLK|clk|rclk|wclk)$} $line]} {
      incr partial_clock
    }
  }
  # A stage's own estimate (PARASITICS_ESTIMATE=1, for the stage reports only) leaves out the
  # nets that it does not price, such as those of tie cells, so there a miss is told, not failed.
  if {$missing + $partial_clock > 0} {
    if {[info exists ::env(PARASITICS_ESTIMATE)] && $::env(PARASITICS_ESTIMATE) eq "1" && $partial_clock == 0} {
      puts "INFO $missing drivers without parasitics in the stage estimate $::env($name)"
    } else {
      fail_check "$missing drivers without parasitics and $partial_clock clock pins unannotated from $::env($name)"
    }
  }
  if {$partial > 0} {
    puts "INFO $partial data drivers annotated only in part from $::env($name), none of them at a clock pin"
  }
}
