foreach lef $::env(CUT_LEFS) {
  read_lef $lef
}
read_verilog $::env(CUT_NETLIST)
link_design kse

set block [ord::get_db_block]
set chain $::env(CUT_CHAIN)
set mode $::env(CUT_MODE)

# CHAIN FROM ITS OUTPUT BACK
# The walk follows the driver of each net: through buffers to their input and through scan
# flops to their SI, until it reaches the chain's scan_in port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set steps 0
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [incr steps] > 100000} {
      utl::error CUT 1 "Chain $chain has no path back to its scan_in."
    }
    set inst [$driver getInst]
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL"} {
      set flops [linsert $flops 0 $inst]
      set net [$scan_input getNet]
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  puts "chain $chain: [llength $flops] flops from [[$net getBTerms] getName]"
  return $flops
}

proc move_scan_input {flop net} {
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}

# THE CUT
# open: the middle flop's SI is left unconnected. bypass: the middle flop's successor takes its
# SI from the flop before it, so the chain shifts one flop short. swap: the middle flops of this
# chain and the next trade places, which keeps every length but mixes the two chains' clocks
# when the next chain is on the other clock.
set flops [chain_flops $chain]
set middle [expr {[llength $flops] / 2}]
set victim [lindex $flops $middle]
set successor [lindex $flops [expr {$middle + 1}]]
switch $mode {
  open {
    [$victim findITerm SI] disconnect
    puts "SI of [$victim getName] left open"
  }
  bypass {
    move_scan_input $successor [[$victim findITerm SI] getNet]
    puts "[$victim getName] bypassed"
  }
  swap {
    set other_flops [chain_flops [expr {$chain + 1}]]
    set other_middle [expr {[llength $other_flops] / 2}]
    set other [lindex $other_flops $other_middle]
    set other_successor [lindex $other_flops [expr {$other_middle + 1}]]
    set victim_input [[$victim findITerm SI] getNet]
    set other_input [[$other findITerm SI] getNet]
    set victim_output [[$successor findITerm SI] getNet]
    set other_output [[$other_successor findITerm SI] getNet]
    move_scan_input $victim $other_input
    move_scan_input $other $victim_input
    move_scan_input $successor $other_output
    move_scan_input $other_successor $victim_output
    puts "[$victim getName] and [$other getName] swapped"
  }
  default {
    utl::error CUT 2 "Unknown cut $mode."
  }
}

write_verilog $::env(CUT_OUTPUT)
