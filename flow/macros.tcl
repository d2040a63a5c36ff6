# ============================================================================
# macros.tcl : SRAM placement in the planned bands
# ============================================================================
source $::env(FLOW_DIR)/plan.tcl

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [regsub {\.u_macro$} [$inst getName] {}]
  lassign $::plan($name) x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}
