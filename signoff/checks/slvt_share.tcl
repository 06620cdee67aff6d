source [file join [file dirname [info script]] layout_session.tcl]

set limit [input_value LIMIT_PCT]

# INSTANCES BY THRESHOLD VOLTAGE
# Standard cells only: fill and decap (class CORE SPACER), taps (CORE WELLTAP) and macros are
# left out. The flavour is the kit's cell-name suffix.
foreach flavour {L R SL} {
  set count($flavour) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail_check "cannot tell the threshold voltage of [$inst getName] ([$master getName])"
  }
  incr count($flavour)
}
set total [expr {$count(L) + $count(R) + $count(SL)}]
if {$total == 0} {
  fail_check "no standard cells in $::env(DEF)"
}
set share [expr {100.0 * $count(SL) / $total}]

puts [format "FIGURE slvt_share_pct %.2f" $share]
puts [format "INFO %d standard cells: LVT %d, RVT %d, SLVT %d" $total $count(L) $count(R) $count(SL)]
if {$share <= $limit} {
  puts [format "PASS SLVT share %.2f%% (at most %s%%)" $share $limit]
  exit 0
}
puts [format "FAIL SLVT share %.2f%% (at most %s%%)" $share $limit]
exit 1
