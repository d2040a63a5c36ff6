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
# Header count, listed pins and unread lines of the endpoint report
proc unconstrained_endpoints {} {
  utl::redirectStringBegin
  set status [catch {check_setup -verbose -unconstrained_endpoints} message]
  set report [utl::redirectStringEnd]
  if {$status} { error "check_setup failed: $message" }
  set count ""
  set pins {}
  set unread {}
  foreach line [split [string trimright $report "\n"] "\n"] {
    if {$count eq "" && [regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> number]} {
      set count $number
    } elseif {$count ne "" && [regexp {^  (\S+)$} $line -> pin]} {
      lappend pins $pin
    } else {
      lappend unread $line
    }
  }
  return [list $count $pins $unread [split [string trimright $report "\n"] "\n"]]
}

# Control run without constraints. Outputs driven by logic must be listed,
# so that an empty report after read_sdc stands for no endpoint at all and
# never for a report that was not captured. Outputs on tie cells have no
# arrival and are left out by the report (prdata[29] and prdata[31]).
lassign [unconstrained_endpoints] count pins unread lines
set listed 0
foreach port [all_outputs] {
  if {[get_full_name $port] in $pins} { incr listed }
}
puts "ci_checks: control report, [llength $lines] lines, $listed of [llength [all_outputs]] outputs listed: [lindex $lines 0]"
if {$count eq "" || $count == 0 || [llength $unread] || $count != [llength $pins] || $listed == 0} {
  lappend failures "endpoint report unreadable without constraints: count '$count',\
    [llength $pins] pins listed, [llength $unread] lines unread, $listed outputs listed"
}

# Queries. A pattern that matches nothing fails, each member of a list on
# its own. Queries with -quiet are left alone, because the name lookup of
# bare objects runs through them; its misses come out as warnings below.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
             all_inputs all_outputs all_clocks all_registers}

proc constraint_query {command args} {
  set found [::original_$command {*}$args]
  if {"-quiet" in $args} { return $found }
  set options {}
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-filter -of_objects -hsc -clock -rise_clock -fall_clock -cells -data_pins -clock_pins}} {
      lappend options $word [lindex $args [incr index]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {[string match all_* $command] || ![llength $patterns]} {
    if {![llength $found]} { lappend ::unmatched [string trim "$command $args"] }
    return $found
  }
  foreach pattern $patterns {
    if {![llength [::original_$command -quiet {*}$options [list $pattern]]]} {
      lappend ::unmatched "$command $pattern"
    }
  }
  return $found
}

foreach command $queries {
  rename $command ::original_$command
  proc $command {args} "constraint_query $command {*}\$args"
}
utl::teeStringBegin
set status [catch {read_sdc $::env(SDC)} message]
set log [utl::teeStringEnd]
foreach command $queries {
  rename $command {}
  rename ::original_$command $command
}

if {$status} { lappend failures "read_sdc failed: $message" }
if {[llength $unmatched]} {
  lappend failures "patterns that match nothing: [llength $unmatched] ([join [lrange $unmatched 0 9] {, }])"
}
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL) .*$} $log]
if {[llength $warnings]} {
  lappend failures "warnings while reading the constraints: [llength $warnings] ([join [lrange $warnings 0 4] {, }])"
}

# Endpoints under the constraints
lassign [unconstrained_endpoints] count pins unread lines
puts "ci_checks: endpoint report, [llength $lines] lines"
foreach line [lrange $lines 0 9] { puts "ci_checks: | $line" }
if {[llength $unread]} {
  lappend failures "unread lines in the endpoint report: [llength $unread] ([join [lrange $unread 0 4] {, }])"
}
if {$count ne "" && $count != [llength $pins]} {
  lappend failures "endpoint report counts $count and lists [llength $pins]"
}
if {$count ne ""} {
  lappend failures "unconstrained endpoints: $count ([join [lrange $pins 0 9] {, }])"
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
