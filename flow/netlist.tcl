# ============================================================================
# netlist.tcl : placed netlist for the equivalence check
# ============================================================================
# The scan outputs are taken off, since the RTL holds them low and only the
# layout drives them. Fill and spare cells carry no function.
read_db $::env(DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
foreach inst [$block getInsts] {
  if {![string match {spare_*} [$inst getName]]} continue
  # A spare flop's chain neighbours are joined past it
  if {[$inst findITerm Q] ne "NULL"} {
    set chain_in  [[$inst findITerm SCD] getNet]
    set chain_out [[$inst findITerm Q] getNet]
    if {$chain_in ne "NULL" && $chain_out ne "NULL"} {
      foreach iterm [$chain_out getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $chain_in
      }
      foreach bterm [$chain_out getBTerms] {
        $bterm disconnect
        $bterm connect $chain_in
      }
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(OUT)
