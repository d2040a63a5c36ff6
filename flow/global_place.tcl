# ============================================================================
# global_place.tcl : release of the unit regions
# ============================================================================
# The unit regions have shaped the global placement and are released here.
# Cells that later steps add (repair, tie and clock buffers) join no group,
# and a region would keep them out of their own unit's area.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Compact: the court and the output unit's region fill the east edge, so the
# placer pushed the AXI4-Stream port buffers 300 um north of their pins, past
# the posterior memory. Each port buffer goes back to its pin, and detailed
# placement makes the place legal.
if {$::env(PLAN_OUTLINE) eq "compact"} {
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "global_place: $moved port buffers moved to their pins"
}
