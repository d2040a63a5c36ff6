# ============================================================================
# pdn_vias.tcl : single-cut TopVia1 removal at rail ends
# ============================================================================
# Where a TopMetal1 strap straddles the end of a row beside a halo, the rail
# stack under it gets a TopVia1 of one cut, which the wide strap's minimum
# cut rule forbids. Such vias are removed: each rail reaches other straps.
set block [ord::get_db_block]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
      set via [$wire getBlockVia]
      set cuts 0
      set top_via 0
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} continue
        incr cuts
        if {[$layer getName] eq "TopVia1"} { set top_via 1 }
      }
      if {$top_via && $cuts < 2} {
        odb::dbSBox_destroy $wire
        incr removed
      }
    }
  }
}
puts "pdn_vias: $removed single-cut TopVia1 removed"
