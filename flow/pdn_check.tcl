# M5 STRAPS AT THE MACRO PIN EDGES
# The offset in the grid script assumed where pdngen draws each strap pair. The straps as drawn
# are read back, and a core strap within two M5 tracks of a macro pin edge stops the flow here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set nearest 1e9
foreach edge $::pin_edges {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} {
          continue
        }
        set x1 [expr {double([$sbox xMin]) / $dbu}]
        set x2 [expr {double([$sbox xMax]) / $dbu}]
        set distance [expr {$edge < $x1 ? $x1 - $edge : ($edge > $x2 ? $edge - $x2 : 0.0)}]
        set nearest [expr {min($nearest, $distance)}]
      }
    }
  }
}
if {$nearest < 2 * $::m5_pitch} {
  utl::error FLW 772 [format "An M5 strap runs %.3f um from a macro pin edge." $nearest]
}
utl::report [format "M5 straps: nearest %.3f um from a macro pin edge" $nearest]
