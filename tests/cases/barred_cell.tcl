# ONE INVERTER SWAPPED TO A BARRED KIND
read_db $::env(CELLS_INPUT)
set block [ord::get_db_block]
set barred [[ord::get_db] findMaster $::env(CELLS_BARRED_MASTER)]
if {$barred eq "NULL"} {
  error "no master $::env(CELLS_BARRED_MASTER)"
}
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {[regexp {^INVx[0-9]+_ASAP7_75t_R$} $kind] && ![string match spare_* [$inst getName]]} {
    if {![$inst swapMaster $barred]} {
      error "[$inst getName] does not take $::env(CELLS_BARRED_MASTER)"
    }
    puts "swapped [$inst getName] $kind $::env(CELLS_BARRED_MASTER)"
    write_db $::env(CELLS_OUTPUT)
    exit
  }
}
error "no inverter to swap"
