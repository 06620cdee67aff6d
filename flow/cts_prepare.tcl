set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# CLOCK WIRE ESTIMATE
# The platform takes clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers that read them. Their clock pins come off now and go onto the register tree afterwards.
# Where a clock gate drives the pin, the gate's own clock input comes off instead.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} {
      continue
    }
    set gate_clock NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[$other getMTerm] getName] eq "GCLK"} {
        set gate_clock [[$other getInst] findITerm CLK]
      }
    }
    set off_tree $iterm
    if {$gate_clock ne "NULL"} {
      set off_tree $gate_clock
    }
    lassign [$iterm getAvgXY] placed pin_x pin_y
    lappend ::sram_clock_pins [list $off_tree $pin_x $pin_y]
    $off_tree disconnect
  }
}
utl::report "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# ROOT AT THE DIE CENTRE
# core_clk enters at the middle of the west edge. One strong buffer at the die centre drives the
# whole tree, so every branch starts from the same point.
set port_net [[$block findBTerm core_clk] getNet]
set root_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set root [odb::dbInst_create $block $root_master core_clk_root]
set root_net [odb::dbNet_create $block core_clk_centre]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
foreach mterm [$root_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    if {[$mterm getIoType] eq "INPUT"} {
      [$root findITerm [$mterm getName]] connect $port_net
    } else {
      [$root findITerm [$mterm getName]] connect $root_net
    }
  }
}
$root setLocation $centre_x $centre_y
$root setPlacementStatus PLACED
$root_net setSigType CLOCK
$root setDoNotTouch 1
global_connect

# LARGE CLOCK GATES AT THE FIRST LEVEL
# Each gate of more than 64 registers goes beside the root. dont_touch keeps the tree builder from
# moving it out to its group, so it hangs on the root net and its whole group stops there.
set gates 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL" && [llength [$gated getITerms]] > 64} {
    set offset [expr {($gates % 8 - 4) * round(1.0 * $dbu)}]
    $inst setLocation [expr {$centre_x + $offset}] [expr {$centre_y + round(0.54 * $dbu) * ($gates / 8 + 1)}]
    $inst setDoNotTouch 1
    incr gates
  }
}
detailed_placement
utl::report "Clock tree: root buffer [$root_master getName] at the die centre, $gates large clock gates beside it"
