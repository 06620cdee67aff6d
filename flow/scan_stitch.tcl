set block [ord::get_db_block]
set chain_count 16

# FLOPS BY DOMAIN
# Chains 0 to 14 take the core_clk flops and chain 15 the os_clk flops, so no chain crosses a domain.
foreach clock {core_clk os_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set core_flops {}
set os_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    utl::error FLW 731 "Scan flop $name is clocked by neither core_clk nor os_clk."
  }
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  if {[dict get $domain_of $name] eq "core_clk"} {
    lappend core_flops $entry
  } else {
    lappend os_flops $entry
  }
}
if {[llength $core_flops] < $chain_count - 1 || [llength $os_flops] == 0} {
  utl::error FLW 732 "Too few flops for the chains: [llength $core_flops] core_clk, [llength $os_flops] os_clk."
}

# CHAIN ORDER BY LOCATION
# A chain runs up the left half of its strip and down the right half, so that it starts and ends
# at the south edge next to its scan ports.
proc strip_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# The core_clk flops go into strips of equal count from west to east.
set core_flops [lsort -integer -index 1 $core_flops]
set strips [expr {$chain_count - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $strips} {incr chain} {
  set first [expr {$chain * $total / $strips}]
  set last [expr {($chain + 1) * $total / $strips - 1}]
  dict set chains $chain [strip_order [lrange $core_flops $first $last]]
}
dict set chains $strips [strip_order $os_flops]

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer: a register named so, or one whose D
# comes from the other clock or from a raw reset port. Such a flop moves back from the chain's end.
proc first_stage {inst domain_of} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set own [dict get $domain_of [$inst getName]]
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only] {
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
      if {[string match *_rst_n [get_full_name $start]]} {
        return 1
      }
    } else {
      set source [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
      if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $own} {
        return 1
      }
    }
  }
  return 0
}

dict for {chain order} $chains {
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end] $domain_of]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    dict set chains $chain $order
  }
}

# STITCHING
# Each flop's SI takes the previous flop's QN, so the shifted data inverts at every SDFH.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 733 "Port $name is missing or unconnected."
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# PORT BUFFERS
# Every scan port gets a buffer of its own next to its pin. scan_out is tied low in the netlist:
# the tie comes off the port, and the buffer drives it from the chain's last flop instead.
set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    if {[$mterm getIoType] eq "INPUT"} {
      set buffer_in [$mterm getName]
    } else {
      set buffer_out [$mterm getName]
    }
  }
}

proc port_buffer {port input_net output_net buffer_master buffer_in buffer_out} {
  set block [ord::get_db_block]
  # The buffer's name carries the chain number without brackets. A bracket inside a name is read
  # as a bus index by the parasitics and power readers, which then lose the buffer.
  set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} $port]_scan_buffer"]
  [$buffer findITerm $buffer_in] connect $input_net
  [$buffer findITerm $buffer_out] connect $output_net
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

# Takes the tie cell, and any buffer between it and the port, off a port's net.
proc untie {net} {
  while {$net ne "NULL"} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "NULL"} {
      return
    }
    set driver [$source getInst]
    $source disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set upstream NULL
    foreach other [$driver getITerms] {
      if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
        if {[$other isOutputSignal]} {
          return
        }
        set upstream [$other getNet]
      }
    }
    odb::dbInst_destroy $driver
    set net NULL
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] <= 1 && [llength [$upstream getBTerms]] == 0} {
      set net $upstream
    }
  }
}

dict for {chain order} $chains {
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer scan_in\[$chain\] [port_net scan_in\[$chain\]] $previous $buffer_master $buffer_in $buffer_out
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set scan_out [port_net scan_out\[$chain\]]
  untie $scan_out
  port_buffer scan_out\[$chain\] $previous $scan_out $buffer_master $buffer_in $buffer_out
  set last [lindex $order end]
  utl::report [format "Scan chain %2d: %5d flops on %s, from %s to %s" $chain [llength $order] \
    [dict get $domain_of [[lindex $order 0] getName]] [[lindex $order 0] getName] [$last getName]]
}

# SUPPLY PINS OF THE NEW BUFFERS
global_connect
