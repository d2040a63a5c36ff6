# ============================================================================
# gate_places.tcl : clock gates at the centre of their sinks
# ============================================================================
# A gate's subtree starts at the gate, so a gate off the middle of its bank
# lengthens the farthest branch. Bank gates move first and the unit gates
# then follow the bank gates below them.
set block [ord::get_db_block]

proc gate_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

proc sink_centre {net} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set box [[$term getInst] getBBox]
    incr count
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$count == 0} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

set bank_gates {}
set unit_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[regexp {^u_cg_[a-z]+\.} [$inst getName]]} {
    lappend unit_gates $inst
  } else {
    lappend bank_gates $inst
  }
}

set moved 0
set distance 0.0
foreach inst [concat $bank_gates $unit_gates] {
  set net [gate_output $inst]
  if {$net eq "NULL"} continue
  set centre [sink_centre $net]
  if {$centre eq {}} continue
  lassign $centre x y count
  set master [$inst getMaster]
  set left [expr {$x - [$master getWidth] / 2}]
  set bottom [expr {$y - [$master getHeight] / 2}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + (abs($left - $old_x) + abs($bottom - $old_y)) / 1000.0}]
  $inst setLocation $left $bottom
  incr moved
}
puts [format "gate_places: %d unit and %d bank gates moved to their sinks, %.0f um in all" \
  [llength $unit_gates] [llength $bank_gates] $distance]
detailed_placement
