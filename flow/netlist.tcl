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

write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(OUT)
