# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed database
# ============================================================================
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. DB names the database, SDC the
# constraints of one mode.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DB)

set block [ord::get_db_block]
set failures {}

# ============================================================================
# Constraints
# ============================================================================
# Every query of the SDC that finds nothing is a constraint on nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {[llength $found] == 0} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc $::env(SDC)
if {[llength $::unmatched]} {
  lappend failures "constraints that match nothing: [lrange $::unmatched 0 4]"
}

set unconstrained [sta::endpoint_violation_count max]
with_output_to_variable report {check_setup -unconstrained_endpoints}
set count [regexp -all -line {^\s+\S} $report]
if {$count > 0} {
  lappend failures "unconstrained endpoints: $count"
  puts $report
}

# ============================================================================
# Macros
# ============================================================================
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend failures "[$inst getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ============================================================================
# Supplies
# ============================================================================
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open > 0} { lappend failures "supply pins without a net: $open" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures { puts "ci_checks: FAIL $failure" }
puts "ci_checks: [llength $failures] failed ([file tail $::env(SDC)])"
if {[llength $failures]} { exit 1 }
