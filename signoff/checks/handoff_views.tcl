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

# A view that raises an error while it is read has not loaded, whatever the tool kept of it.
proc load_view {what command path} {
  puts "INFO loading $what $path"
  if {[catch {$command $path} message]} {
    fail_check "$what does not load from $path: $message"
  }
}

# A bus appears by its own name beside its bits in some views, and only its bits are compared.
proc bit_names {names} {
  set names [lsort -unique $names]
  return [lmap name $names {
    if {[lsearch -exact $names "$name\[0\]"] >= 0} { continue }
    set name
  }]
}

set corner [input_value CORNER]
set mode [input_value MODE]
set block_name [input_value BLOCK]
set tag ${corner}_${mode}

# ABSTRACT
foreach lef [input_files KIT_LEFS] {
  read_lef $lef
}
set block_lef [input_files BLOCK_LEF]
load_view abstract read_lef $block_lef
set master [[ord::get_db] findMaster $block_name]
if {$master eq "NULL"} {
  fail_check "$block_lef holds no macro $block_name"
}
set dbu [expr {double([[ord::get_db] getDbuPerMicron])}]
set abstract_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend abstract_pins [$mterm getName]
  }
}
set abstract_pins [bit_names $abstract_pins]
puts [format "INFO abstract %s: %s, %.3f x %.3f um, %d signal pins, supply pins %s" $block_name \
  [$master getType] [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] \
  [llength $abstract_pins] [join [lsort $supply_pins] ", "]]
if {[llength $supply_pins] < 2} {
  fail_check "the abstract has [llength $supply_pins] supply pins"
}

# TIMING MODEL
# The model is read beside the kit's cells and SRAMs of the same corner, as a chip-level session
# reads it.
foreach liberty [input_files KIT_LIBS] {
  read_liberty $liberty
}
set block_liberty [input_files BLOCK_LIB]
load_view "timing model" read_liberty $block_liberty
set model [get_lib_cells -quiet */$block_name]
if {[llength $model] != 1} {
  fail_check "[llength $model] cells named $block_name in the Liberty views, wanted one"
}
set model_pins [bit_names [lmap pin [get_lib_pins -of_objects $model] { get_name $pin }]]
set model_arcs [llength [$model timing_arc_sets]]
puts "INFO timing model [get_full_name $model]: [llength $model_pins] pins, $model_arcs timing arc sets"
if {$model_arcs == 0} {
  fail_check "the timing model has no timing arcs"
}
if {$model_pins ne $abstract_pins} {
  fail_check "the timing model's pins differ from the abstract's"
}

# NETLIST
set netlist [input_files NETLIST]
load_view netlist read_verilog $netlist
if {[catch {link_design $block_name} message]} {
  fail_check "the netlist does not link: $message"
}
set ports [bit_names [lmap port [get_ports *] { get_name $port }]]
if {$ports ne $abstract_pins} {
  fail_check "the netlist's ports differ from the abstract's signal pins"
}
puts "INFO netlist: [llength [get_cells *]] instances, [llength $ports] ports, matching the abstract and the model"

# CONSTRAINTS
set sdc [input_files SDC]
load_view "constraints of mode $mode" read_sdc $sdc
if {[llength [all_clocks]] == 0} {
  fail_check "$sdc creates no clock"
}

# PARASITICS
# Every driven net with a load must be annotated, in whole, from the SPEF. A driver whose net has
# no load (an unused SRAM or port bit) has no wire to extract and is not counted.
set spef [input_files SPEF]
puts "INFO loading parasitics $spef"
if {[catch {read_spef $spef} message]} {
  fail_check "parasitics do not load from $spef: $message"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
    $annotation -> count unannotated partial_count partial]} {
  fail_check "cannot read the parasitic annotation report"
}
proc loaded_drivers {text} {
  set loaded {}
  foreach driver [regexp -all -inline -line {^\s*\S+\s*$} $text] {
    set driver [string trim $driver]
    set pin [get_pins -quiet $driver]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend loaded $driver
    }
  }
  return $loaded
}
set missing [loaded_drivers $unannotated]
set partial [regexp -all -inline -line {^\s*\S+/\S+\s*$} $partial]
puts "INFO annotation: $count drivers without parasitics ([llength $missing] with a load), $partial_count in part"
if {[llength $missing] + $partial_count > 0} {
  set examples [lrange [concat $missing [lmap pin $partial { string trim $pin }]] 0 4]
  fail_check "[llength $missing] loaded nets without parasitics and $partial_count in part from $spef: [join $examples ", "]"
}

# CONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained 0
if {[string trim $unconstrained_report] ne ""
    && ![regexp {(\d+) unconstrained endpoints?} $unconstrained_report -> unconstrained]} {
  fail_check "cannot read the unconstrained endpoint report"
}
if {$unconstrained > 0} {
  set examples [lrange [regexp -all -inline -line {^\s+\S+\s*$} $unconstrained_report] 0 4]
  fail_check "$unconstrained unconstrained endpoints in mode $mode: [join [lmap pin $examples { string trim $pin }] ", "]"
}

# CLOCK ARRIVAL
# Latest and earliest rising arrival at the register and SRAM clock pins of each clock, counted
# from the clock port with the mode's derates, for balancing the chip's tree.
foreach clock [all_clocks] {
  set latest ""
  set earliest ""
  foreach pin [all_registers -clock_pins -clock $clock] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      continue
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$latest eq ""} {
    fail_check "no arrival of [get_name $clock] at a register clock pin"
  }
  puts [format "FIGURE clock_arrival_ps_%s_%s %.1f %.1f" [get_name $clock] $tag $earliest $latest]
  puts "INFO [get_name $clock] earliest at $earliest_pin, latest at $latest_pin"
}

# WORST SLACK
proc worst_path {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail_check "no $delay path is timed in mode $::mode"
  }
  return $path
}
foreach {check delay} {setup max hold min} {
  set path [worst_path $delay]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail_check "no $check slack in mode $mode"
  }
  set worst($check) $slack
  puts [format "FIGURE %s_slack_ps_%s %.1f" $check $tag $slack]
  puts [format "INFO worst %s path: %s to %s" $check [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# HOLD ON THE VIEWS
# The views time the inputs from an ideal edge. In the functional mode their worst hold must keep
# the plan's margin, which the flow's input hold repair aims at.
if {$mode eq "func"} {
  set hold_min [input_value VIEW_HOLD_MIN_PS]
  if {$worst(hold) < $hold_min} {
    fail_check [format "hold %.1f ps on the views at %s, under the %s ps margin" $worst(hold) $corner $hold_min]
  }
  puts [format "PASS hold %.1f ps on the views at %s (at least %s)" $worst(hold) $corner $hold_min]
}

puts "PASS views of $block_name load at $corner in mode $mode, fully annotated and constrained"
