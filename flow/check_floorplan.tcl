# PLACED LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]

# RESULTS
set ::misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}
proc hold {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $text"
  } else {
    miss $text
  }
}

# EDGES
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  set ${name}_left [expr {[$box xMin] / $dbu}]
  set ${name}_bottom [expr {[$box yMin] / $dbu}]
  set ${name}_right [expr {[$box xMax] / $dbu}]
  set ${name}_top [expr {[$box yMax] / $dbu}]
}
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# OUTLINE
set aspect [expr {$die_height / $die_width}]
hold {abs($aspect - 1.4) <= 0.014} [format "outline %.2f x %.2f um, height over width %.3f (1.4)" $die_width $die_height $aspect]
hold {$::env(CORE_ASPECT_RATIO) == 1.4} "setting CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO)"

# UTILIZATION
# The starting figure counts the cells and macros of the netlist that placement starts from over
# the core: the synthesized netlist with every DFFHQN counted as the SDFH of the same drive and
# Vt, which the scan swap after the floorplan puts in its place.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set netlist_area 0.0
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S} $line -> cell]} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> drive vt]} {
      set cell SDFHx${drive}_ASAP7_75t_$vt
    }
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL"} {
      set netlist_area [expr {$netlist_area + [master_area $master]}]
    }
  }
}
close $netlist
set start [expr {100.0 * $netlist_area / $core_area}]
hold {abs($start - 52.0) <= 1.0} [format "starting utilization %.1f%% (52 +- 1)" $start]
hold {$::env(CORE_UTILIZATION) == 52} "setting CORE_UTILIZATION $::env(CORE_UTILIZATION)"
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![string match FILL* [[$inst getMaster] getName]]} {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "info placed utilization %.1f%%" [expr {100.0 * $placed_area / $core_area}]]

# MACROS
set expected {
  u_shadow_bank0 fakeram_256x64 MY
  u_shadow_bank1 fakeram_256x64 R0
  u_shadow_bank2 fakeram_256x64 MY
  u_shadow_bank3 fakeram_256x64 R0
  u_firm_table fakeregfile_128x64 MY
  u_trader_table_low fakeregfile_128x64 MY
  u_group_table fakeregfile_128x64 R0
  u_trader_table_high fakeregfile_128x64 R0
}
set macros {}
foreach {name master orient} $expected {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    miss "macro $name ($master): [llength $found] found"
    continue
  }
  set inst [lindex $found 0]
  dict set macros $name $inst
  hold {[$inst getOrient] eq $orient} "macro $name orientation [$inst getOrient] ($orient)"
  hold {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name fixed ([$inst getPlacementStatus])"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni [dict values $macros]} {
    miss "macro [$inst getName] is not in the floorplan"
  }
}

proc edges {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
proc flush_or_apart {gap} {
  return [expr {$gap <= 0.1 || $gap >= 14.0}]
}

# Banks flush with the north edge, the outer ones with the west and east edges.
if {[dict size $macros] == 8} {
  foreach index {0 1 2 3} {
    lassign [edges [dict get $macros u_shadow_bank$index]] left bottom right top
    hold {$core_top - $top <= 0.1} [format "bank %d flush with the north edge (%.3f um)" $index [expr {$core_top - $top}]]
  }
  lassign [edges [dict get $macros u_shadow_bank0]] left
  hold {$left - $core_left <= 0.1} "bank 0 flush with the west edge"
  lassign [edges [dict get $macros u_shadow_bank3]] left bottom right
  hold {$core_right - $right <= 0.1} "bank 3 flush with the east edge"

  # Mask tables in one column of two pairs, west of the centre.
  lassign [edges [dict get $macros u_firm_table]] firm_left firm_bottom firm_right
  lassign [edges [dict get $macros u_trader_table_low]] low_left
  lassign [edges [dict get $macros u_group_table]] group_left
  lassign [edges [dict get $macros u_trader_table_high]] high_left high_bottom high_right
  hold {abs($firm_left - $low_left) <= 0.1 && abs($group_left - $high_left) <= 0.1} "mask tables stacked in one column"
  hold {($firm_right + $group_left) / 2.0 < ($die_left + $die_right) / 2.0} "mask table channel west of the centre"
}

# Keep-outs: every pair of macros, and every macro and core edge, flush or 14 um apart.
set names [dict keys $macros]
for {set i 0} {$i < [llength $names]} {incr i} {
  lassign [edges [dict get $macros [lindex $names $i]]] a_left a_bottom a_right a_top
  foreach {side gap} [list west [expr {$a_left - $core_left}] east [expr {$core_right - $a_right}] \
      south [expr {$a_bottom - $core_bottom}] north [expr {$core_top - $a_top}]] {
    if {![flush_or_apart $gap]} {
      miss [format "macro %s is %.2f um from the %s core edge" [lindex $names $i] $gap $side]
    }
  }
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    lassign [edges [dict get $macros [lindex $names $j]]] b_left b_bottom b_right b_top
    set gap_x [expr {max($b_left - $a_right, $a_left - $b_right)}]
    set gap_y [expr {max($b_bottom - $a_top, $a_bottom - $b_top)}]
    if {$gap_x < -0.001 && $gap_y < -0.001} {
      miss "macros [lindex $names $i] and [lindex $names $j] overlap"
    } elseif {($gap_y < 0 && ![flush_or_apart $gap_x]) || ($gap_x < 0 && ![flush_or_apart $gap_y])} {
      miss [format "macros %s and %s are %.2f um apart" [lindex $names $i] [lindex $names $j] [expr {max($gap_x, $gap_y)}]]
    }
  }
}
puts "info keep-outs checked for [llength $names] macros"

# Pin edges face logic: at least 14 um of rows in front of every pin edge.
dict for {name inst} $macros {
  lassign [edges $inst] left bottom right top
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_x [expr {$pin_x + [lindex [$iterm getAvgXY] 1] / $dbu}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  if {$pin_x - $left < $right - $pin_x} {
    set room [expr {$left - $core_left}]
    set facing west
  } else {
    set room [expr {$core_right - $right}]
    set facing east
  }
  dict for {other other_inst} $macros {
    lassign [edges $other_inst] o_left o_bottom o_right o_top
    if {$other eq $name || $o_bottom >= $top || $o_top <= $bottom} {
      continue
    }
    if {$facing eq "west" && $o_right <= $left} {
      set room [expr {min($room, $left - $o_right)}]
    } elseif {$facing eq "east" && $o_left >= $right} {
      set room [expr {min($room, $o_left - $right)}]
    }
  }
  hold {$room >= 14.0} [format "macro %s pins face %s onto %.1f um of rows" $name $facing $room]
}

# PINS
proc pin_side {bterm} {
  upvar die_left die_left die_right die_right die_bottom die_bottom die_top die_top
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x - $die_left < 0.5} { return [list west $x $y] }
  if {$die_right - $x < 0.5} { return [list east $x $y] }
  if {$y - $die_bottom < 0.5} { return [list south $x $y] }
  if {$die_top - $y < 0.5} { return [list north $x $y] }
  return [list inside $x $y]
}
set sides {
  ingress_* west
  egress_* east
  cancel_* east
  event_* north
  core_clk west
  os_clk north
  os_rst_n north
  core_rst_n south
  scan_* south
}
set wrong {}
set top_egress -1.0
set bottom_cancel 1e9
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          miss "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr signal_pins
  if {[llength [$bterm getBPins]] == 0} {
    miss "port $name has no pin"
    continue
  }
  lassign [pin_side $bterm] side x y
  set want ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  if {$side ne $want} {
    lappend wrong "$name ($side, wanted $want)"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
    miss "port $name on $layer, above M7"
  }
  if {[string match egress_* $name]} { set top_egress [expr {max($top_egress, $y)}] }
  if {[string match cancel_* $name]} { set bottom_cancel [expr {min($bottom_cancel, $y)}] }
  if {$name eq "core_clk"} {
    hold {abs($y - ($die_top + $die_bottom) / 2.0) <= 0.1 * $die_height} [format "core_clk at %.1f um on the west edge, middle" $y]
  }
  if {$name in {os_clk os_rst_n}} {
    hold {abs($x - ($die_left + $die_right) / 2.0) <= 0.1 * $die_width} [format "%s at %.1f um on the north edge, middle" $name $x]
  }
  if {[string match event_* $name] && [dict size $macros] == 8} {
    lassign [edges [dict get $macros u_shadow_bank1]] left bottom gap_left
    lassign [edges [dict get $macros u_shadow_bank2]] gap_right
    if {$x < $gap_left || $x > $gap_right} {
      lappend wrong "$name (north, but not between the bank pairs)"
    }
  }
}
hold {[llength $wrong] == 0} "$signal_pins ports on their edges[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}]"
hold {$bottom_cancel > $top_egress} "cancel pins above the egress pins on the east edge"

# SCAN CHAINS
proc is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port of a flop, back through buffers, inverters and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set cell [$source getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# SI loads and the port reached from a net through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# The spare flops stand outside the chains by plan, one for each spare group.
set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[$inst findITerm SI] ne "NULL"} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops [$inst getName]
  }
}
hold {[llength $plain_flops] == 0} "[llength $scan_flops] scan flops, [llength $plain_flops] without scan"
hold {$spare_flops == $::env(SPARE_GROUPS)} "$spare_flops spare flops outside the chains ($::env(SPARE_GROUPS) planned)"

set chained 0
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "chain $chain: no scan_in port"
    continue
  }
  set want [expr {$chain < 15 ? "core_clk" : "os_clk"}]
  set net [$bterm getNet]
  set length 0
  set last NULL
  set domains {}
  set ended ""
  while {$length <= [llength $scan_flops]} {
    set flops {}
    set ports {}
    foreach load [scan_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } elseif {[string match scan_out* $object]} {
        lappend ports $object
      }
    }
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set last [lindex $flops 0]
      dict set domains [clock_port $last] 1
      incr length
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} {
        set ended "open QN at [$last getName]"
        break
      }
    } else {
      if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} {
        set ended ok
      } else {
        set ended "fork or wrong end, [llength $flops] flops and ports [join $ports]"
      }
      break
    }
  }
  incr chained $length
  hold {$ended eq "ok"} "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\] ($ended)"
  hold {[dict keys $domains] eq $want} "chain $chain: clocked by [dict keys $domains] ($want)"
  if {$chain < 15} {
    lappend core_lengths $length
  }
  if {$last ne "NULL"} {
    set source [driver [[$last findITerm D] getNet]]
    set first_stage [string match *first_stage* [$last getName]]
    if {$source ne "NULL"} {
      set cell [$source getInst]
      if {[$cell findITerm SI] ne "NULL" && [clock_port $cell] ne [clock_port $last]} {
        set first_stage 1
      }
    }
    foreach port [[[$last findITerm D] getNet] getBTerms] {
      if {[string match *_rst_n [$port getName]]} {
        set first_stage 1
      }
    }
    hold {!$first_stage} "chain $chain ends on [$last getName], no synchronizer first stage"
  }
}
hold {$chained == [llength $scan_flops]} "$chained of [llength $scan_flops] scan flops on the chains"
if {$core_lengths ne {}} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  hold {$spread <= 1} "core_clk chains balanced within $spread flops"
}

# Scan enable reaches every SE through buffers.
set scan_enable [$block findBTerm scan_en]
set reached 0
set deepest 0
set widest 0
set nets [list [list [$scan_enable getNet] 0]]
while {$nets ne {}} {
  lassign [lindex $nets 0] net depth
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [$inst findITerm SI] ne "NULL"} {
      incr reached
      set deepest [expr {max($deepest, $depth)}]
    } elseif {[is_buffer $inst]} {
      lappend nets [list [output_net $inst] [expr {$depth + 1}]]
    }
  }
}
hold {$reached == [llength $scan_flops] && $deepest > 0} "scan_en reaches $reached SE pins through up to $deepest buffers, widest net $widest pins"

# ROUTING LAYERS
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set level [[$tech findLayer $::env($variable)] getRoutingLevel]
    hold {$level >= 1 && $level <= 7} "setting $variable $::env($variable) within M1 to M7"
  }
}
hold {$::env(MAX_ROUTING_LAYER) eq "M7"} "signals route up to M7"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
hold {$high_wires == 0} "no signal wire above M7"

# VERDICT
if {$::misses > 0} {
  puts "FLOORPLAN CHECK FAIL: $::misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
