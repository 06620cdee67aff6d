# ONE SPARE REMOVED, ONE SPARE INPUT MOVED
read_db $::env(CELLS_INPUT)
set block [ord::get_db_block]

set removed ""
set moved ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_and4x1_\d+$} [$inst getName] -> group]} {
    continue
  }
  if {$removed eq ""} {
    set removed $inst
    set removed_group $group
  } elseif {$group ne $removed_group} {
    set moved $inst
    break
  }
}
if {$removed eq "" || $moved eq ""} {
  error "no two groups with an AND4x1 spare"
}

# The spares and their tie nets are dont_touch, which the database's own edits honour.
set target [$block findNet ${removed_group}_low]
set pin [$moved findITerm B]
set source [$pin getNet]
foreach object [list $removed $moved $target $source] {
  $object setDoNotTouch 0
}

set name [$removed getName]
odb::dbInst_destroy $removed
puts "removed $name AND4x1"

$pin disconnect
$pin connect $target
puts "moved [$moved getName]/B from [$source getName] to [$target getName]"

foreach object [list $moved $target $source] {
  $object setDoNotTouch 1
}
write_db $::env(CELLS_OUTPUT)
