set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 721 "Port scan_en is missing or unconnected."
}
set scan_enable_net [$scan_enable getNet]

# FLOPS TO SCAN FLOPS
# Every flop of the netlist is a DFFHQN. Its scan twin SDFH of the same drive and Vt has the same
# inverting output, so no net changes polarity. swapMaster refuses masters with more pins, so each
# flop is built anew under its own name. SI stays open until the chains are stitched.
set swapped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 722 "No scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]."
    }
    set inst_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master ${inst_name}_scan]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $scan_flop rename $inst_name
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $name] && ![string match ICG* $name]} {
    lappend unknown "[$inst getName] ($name)"
  }
}

# A flop that cannot be swapped would leave a hole in full scan.
if {$unknown ne {}} {
  utl::error FLW 724 "Flops without a scan twin: [join [lrange $unknown 0 9] {, }]"
}
utl::report "Scan replace: $swapped flops swapped to SDFH, SE on [$scan_enable_net getName]"

# CONSTRAINTS AGAIN
# Exceptions that named a rebuilt flop went with it, so the constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# SCAN ENABLE LEFT FREE
# The functional constraints hold scan_en at 0. The layout leaves it free from here on, so that
# repair buffers the scan_en net and fixes hold on the shift paths into SI as well. Its setup
# belongs to the shift mode at 10 ns, and its timing against os_clk to no mode at all.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks os_clk]
