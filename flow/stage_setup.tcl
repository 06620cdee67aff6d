# LAYER RC
source [file join [file dirname [info script]] layer_rc.tcl]

# APPROVED CELLS
# Every stage reads this file once its libraries and constraints are loaded, so the don't-use list
# holds in each stage and hook that inserts or sizes cells. The stock stages set it in global
# placement, repair, clock tree and global route only, which left the repair in the detailed
# placement hook free to use barred cells.
if {![info exists ::env(DONT_USE_CELLS)] || [llength $::env(DONT_USE_CELLS)] == 0} {
  utl::error FLW 701 "DONT_USE_CELLS is empty: the approved cell list can't be applied."
}
set_dont_use $::env(DONT_USE_CELLS)
