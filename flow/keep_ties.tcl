# ============================================================================
# keep_ties.tcl : netlist hook, modes and the revision B1 ties
# ============================================================================
source $::env(FLOW_DIR)/modes.tcl

# The tie cells of the saturation level and of the reserved status bit are
# the points that the metal-only revision B1 rewires. Tie repair would give
# each load a tie of its own and placement repair would fold the constants
# into the logic, so both cells and their nets are kept as synthesis wrote them.
set block [ord::get_db_block]
set kept  0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_dec.u_sat_level.* $name] && ![string match u_regs.u_b1_status_tie.* $name]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr kept
}
puts "keep_ties: $kept tie cells kept"
if {$kept != 7} {
  error "keep_ties: expected the 6 saturation ties and the status tie, found $kept"
}
