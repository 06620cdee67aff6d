foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# UPPER THIRD OF THE ROWS REMOVED
set core [$block getCoreArea]
set cut [expr {[$core yMin] + 2 * [$core dy] / 3}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $cut} {
    odb::dbRow_destroy $row
  }
}
write_def $::env(OUTPUT)
