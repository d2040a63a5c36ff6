# ============================================================================
# b1_netlist.tcl : routed B1 netlist for the equivalence check
# ============================================================================
# As for A0 the scan outputs are taken off, since the RTL holds them low.
# Spares that B1 leaves unused are dropped, and a dropped flop's chain
# neighbours are joined past it. Used spares and every tie cell that still
# drives a load stay.
read_db $::env(DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

# Unused spares: every data input still on the cluster's tie-low net. A used
# flop takes the name in B1_STATUS_REGISTER, where given.
set dropped 0
foreach inst [$block getInsts] {
  if {![string match {spare_*} [$inst getName]] || [string match {*_tie*} [$inst getName]]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [lsearch {D A B} [[$iterm getMTerm] getName]] < 0} continue
    if {[$iterm getNet] eq "NULL" || ![string match {spare_*_low} [[$iterm getNet] getName]]} { set unused 0 }
  }
  if {!$unused} {
    if {[$inst findITerm Q] ne "NULL" && [info exists ::env(B1_STATUS_REGISTER)]} {
      $inst rename [string map {\[ \\\[ \] \\\]} $::env(B1_STATUS_REGISTER)]
    }
    continue
  }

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
  incr dropped
}

# Spare tie cells left with no load
foreach inst [$block getInsts] {
  if {![string match {spare_*_tie*} [$inst getName]]} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr dropped
}
puts "b1_netlist: $dropped unused spare cells dropped"

write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(OUT)
