set started [clock seconds]
set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)
file mkdir $out

# LIBRARIES
# LVT comes first and sets the units (ps, fF); the macros' typical-only views come last.
read_liberty {*}$::env(KIT_LIBS_SS)
read_liberty {*}$::env(KIT_MACRO_LIBS)
read_lef -tech $::env(KIT_TECH_LEF)
read_lef -library {*}$::env(KIT_CELL_LEFS) {*}$::env(KIT_MACRO_LEFS)
flow_source $::env(KIT_LAYER_RC)

# CELLS
set barred {}
set channel [open $::env(KIT_DIR)/dont_use.tsv]
foreach line [split [read -nonewline $channel] \n] {
    lappend barred [lindex [split $line \t] 0]
}
close $channel

# Scan flip-flops come in with the scan swap on the placed database, so synthesis uses none.
lappend barred {SDF*_ASAP7_75t_*}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
set parameters [lmap setting $::env(SYNTH_PARAMETERS) { list -parameter $setting }]
read_rtl -top $top -ignore_assertions {*}[concat {*}$parameters] {*}$::env(RTL_FILES)

# Registers keep the names and polarity of the RTL, so that sign-off and the equivalence
# check find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each unit stays a module of its own, built where it stands, so that its cells can be counted.
# The wrappers inside it are flattened, and the netlist is written flat.
set_keep_hierarchy -in_place $::env(SYNTH_UNITS)
set_thread_count 4
link_design

# The RTL's clock gates stay as instantiated, also one whose enable is constant.
set clock_gates [get_cells -quiet -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# CONSTRAINTS
# Inside a kept unit synthesis names objects u_unit/name, where the flat netlist has
# u_unit.name, so a copy of the constraints is renamed for this run alone.
set module_of {}
foreach cell [get_cells -quiet -hierarchical * -filter {is_hierarchical == true}] {
    dict set module_of [get_full_name $cell] [get_property $cell ref_name]
}
set channel [open $::env(SYNTH_SDC)]
set constraints [read $channel]
close $channel
# A nested unit sorts after its parent and is renamed first.
foreach instance [lsort -decreasing [dict keys $module_of]] {
    set flat [string map {/ .} $instance]
    set constraints [string map [list " $flat." " $instance/" "\{$flat." "\{$instance/"] $constraints]
}
set channel [open $out/synthesis_names.sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc -read_dir /opt/signoff $out/synthesis_names.sdc

# SYNTHESIS
synthesize -effort high -stages $out/stages

# NETLIST AND CONSTRAINTS
write_netlist -flat -paths $out/$top.v
set channel [open $::env(SYNTH_SDC)]
set constraints [netlist_names [read $channel]]
close $channel
set channel [open $out/$top.sdc w]
puts -nonewline $channel $constraints
close $channel

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Cells by unit and by threshold voltage. A cell is named after the path of its module and a
# slash, and counts for the innermost module on that path that is one of the units.
set counts {}
set flavours {L 0 R 0 SL 0}
set standard 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit $top
    set path [string range $name 0 [expr {[string last / $name] - 1}]]
    while {$path ne ""} {
        if {[dict exists $module_of $path] && [dict get $module_of $path] in $::env(SYNTH_UNITS)} {
            set unit $path
            break
        }
        set path [string range $path 0 [expr {[string last / $path] - 1}]]
    }
    dict incr counts $unit
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
        incr standard
    }
}
set total 0
foreach cells [dict values $counts] { incr total $cells }
set slack [worst_slack -max]
set seconds [expr {[clock seconds] - $started}]

set channel [open $out/units.txt w]
puts $channel [format "%-40s %-22s %8s %6s" instance module cells share]
foreach unit [lsort [dict keys $counts]] {
    set module [expr {[dict exists $module_of $unit] ? [dict get $module_of $unit] : "$top (top level)"}]
    set cells [dict get $counts $unit]
    puts $channel [format "%-40s %-22s %8d %5.1f%%" $unit $module $cells [expr {100.0 * $cells / $total}]]
}
puts $channel [format "%-40s %-22s %8d" total "" $total]

set by_module {}
dict for {unit cells} $counts {
    set module [expr {[dict exists $module_of $unit] ? [dict get $module_of $unit] : $top}]
    dict lappend by_module $module $cells
}
puts $channel ""
puts $channel [format "%-22s %9s %8s" module instances cells]
foreach module [lsort [dict keys $by_module]] {
    set cells 0
    foreach count [dict get $by_module $module] { incr cells $count }
    puts $channel [format "%-22s %9d %8d" $module [llength [dict get $by_module $module]] $cells]
}
close $channel

set channel [open $out/summary.txt w]
puts $channel "cells $total"
puts $channel "standard_cells $standard"
foreach {flavour count} $flavours {
    puts $channel [format "vt_%s %d %.1f%%" $flavour $count [expr {$standard ? 100.0 * $count / $standard : 0}]]
}
puts $channel [format "worst_slack_ps %.1f" $slack]
puts $channel "seconds $seconds"
close $channel
