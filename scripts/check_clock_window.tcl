# ============================================================================
# check_clock_window.tcl : SRAM clock arrival window and macro pin slack
# ============================================================================

# SRAM clock pins are built ahead of the register leaves on purpose. The lead
# gives the read paths their setup margin at the slow corner and the SRAM
# inputs their hold at the fast one, so the tree must keep it within these
# bounds (ns before the mean leaf of clk).
set windows {
  slow {0.20 1.00}
  fast {0.10 0.50}
}

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc fail {text} {
  puts "Error: $text"
  exit 2
}

foreach name {CHECK_NETLIST CHECK_SPEF CHECK_CORNER} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CHECK_CORNER)
if {![dict exists $corner_libs $corner]} { fail "CHECK_CORNER must be slow or fast, not $corner" }
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
set window [dict get $windows $corner]
if {[info exists ::env(CHECK_WINDOW)] && $::env(CHECK_WINDOW) ne ""} { set window $::env(CHECK_WINDOW) }
lassign $window low high

# ============================================================================
# Design and corner
# ============================================================================
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
lassign [dict get $corner_libs $corner] cell_lib sram_suffix
set files [list $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $sdc $platform/lib/$cell_lib.lib]
foreach cell $sram_cells { lappend files $sram_dir/lib/${cell}_$sram_suffix.lib }
foreach file $files {
  if {![file readable $file]} { fail "cannot read $file" }
}

# OpenROAD builds its database from the netlist, so it needs the LEF views
if {[info commands ::ord::get_db] ne ""} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach cell $sram_cells { read_lef $sram_dir/lef/$cell.lef }
}
read_liberty $platform/lib/$cell_lib.lib
foreach cell $sram_cells { read_liberty $sram_dir/lib/${cell}_$sram_suffix.lib }
read_verilog $::env(CHECK_NETLIST)
link_design jiuhua_rx
read_spef $::env(CHECK_SPEF)

# The port budgets in the SDC count from the mean register arrival, which
# the helper it sources measures only on a propagated clock
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Clock arrival
# ============================================================================
# Latency of the rising edge, midway between early and late, as the
# sign-off command measures the tree
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} { return "" }
  expr {($early + $late) / 2.0}
}

proc leaf_arrivals {} {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  return $times
}

proc sram_pins {} {
  set macros {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_memory]} { lappend macros [get_full_name $cell] }
  }
  set pins {}
  foreach macro [lsort $macros] {
    foreach port {A_CLK B_CLK} {
      set pin [get_pins -quiet $macro/$port]
      if {[llength $pin]} { lappend pins [list $macro $port $pin] }
    }
  }
  return $pins
}

# Lead of each SRAM clock pin over the mean leaf, and the pins outside the window
proc measure {low high} {
  set leaves [leaf_arrivals]
  if {![llength $leaves]} { fail "no register leaf of clk has a clock arrival" }
  set mean [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}]
  set leads {}
  set outside 0
  foreach entry [sram_pins] {
    lassign $entry macro port pin
    set time [arrival $pin]
    if {$time eq ""} {
      puts [format "FAIL %-28s %-5s not reached by clk" $macro $port]
      incr outside
      continue
    }
    set lead [expr {$mean - $time}]
    dict set leads $macro $port [list $time $lead]
    if {$lead < $low || $lead > $high} { incr outside }
  }
  list $leaves $mean $leads $outside
}

proc report_window {leaves mean leads low high} {
  puts [format "register leaves of clk: %d, arrival min %.3f mean %.3f max %.3f ns" \
    [llength $leaves] [tcl::mathfunc::min {*}$leaves] $mean [tcl::mathfunc::max {*}$leaves]]
  puts [format "window: SRAM clock pins %.2f to %.2f ns ahead of the mean\n" $low $high]
  puts [format "%-4s  %-24s  %-5s  %12s  %9s" "" SRAM Pin "Arrival (ns)" "Lead (ns)"]
  dict for {macro ports} $leads {
    dict for {port values} $ports {
      lassign $values time lead
      set verdict [expr {$lead < $low || $lead > $high ? "FAIL" : "PASS"}]
      puts [format "%-4s  %-24s  %-5s  %12.3f  %9.3f" $verdict [string map {.u_macro ""} $macro] $port $time $lead]
    }
  }
}

# ============================================================================
# Slack at the macro pins
# ============================================================================
proc worst {side args} {
  set best ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}

proc slack_text {found} {
  if {$found eq ""} { return "--" }
  format %.3f [lindex $found 0]
}

proc short {name} { regsub {\$.*$} [string map {.u_macro ""} $name] "" }

# Moving one SRAM clock by d changes its input setup and output hold slack
# by -d and its input hold and output setup slack by +d, so the slacks give
# the range of lead that keeps all four at zero or above
proc report_slack {leads} {
  puts "\nworst slack at the SRAM pins (ns), and the lead range that keeps each at zero or above"
  puts [format "%-24s  %8s  %8s  %8s  %8s  %7s  %13s" \
    SRAM "In setup" "In hold" "Rd setup" "Rd hold" "Lead" "Lead range"]
  set range_low -1e9
  set range_high 1e9
  set notes {}
  dict for {macro ports} $leads {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni [dict keys $ports]} { lappend inputs $pin }
    }
    set outputs [get_pins -of_objects [get_cells $macro] -filter "direction == output"]
    set figures {}
    foreach {key side through} [list in_setup max -to in_hold min -to out_setup max -through out_hold min -through] {
      set found [worst $side $through [expr {$through eq "-to" ? $inputs : $outputs}]]
      dict set figures $key $found
      lappend notes [list $key [short $macro] {*}$found]
    }
    set slacks [dict map {key found} $figures {
      expr {$found eq "" ? 1e9 : [lindex $found 0]}
    }]
    set lead [tcl::mathfunc::min {*}[lmap values [dict values $ports] { lindex $values 1 }]]
    set lead_max [tcl::mathfunc::max {*}[lmap values [dict values $ports] { lindex $values 1 }]]
    set own_low  [expr {$lead - min([dict get $slacks in_hold], [dict get $slacks out_setup])}]
    set own_high [expr {$lead_max + min([dict get $slacks in_setup], [dict get $slacks out_hold])}]
    set range_low  [expr {max($range_low, $own_low)}]
    set range_high [expr {min($range_high, $own_high)}]
    puts [format "%-24s  %8s  %8s  %8s  %8s  %7.3f  %6.2f %6.2f" [short $macro] \
      {*}[lmap key {in_setup in_hold out_setup out_hold} { slack_text [dict get $figures $key] }] \
      $lead $own_low $own_high]
  }
  puts [format "every SRAM: lead %.2f to %.2f ns keeps the macro paths at zero slack or above" $range_low $range_high]

  puts "\nworst paths"
  foreach note $notes {
    lassign $note key macro slack from to
    if {$slack eq ""} continue
    puts [format "  %-9s %-18s %7.3f  %s -> %s" $key $macro $slack $from $to]
  }
}

proc report_design {} {
  foreach side {max min} {
    set found [worst $side]
    puts [format "design worst %s: %.3f ns, %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] {*}$found]
  }
}

# ============================================================================
# Check
# ============================================================================
puts "\ncorner $corner: [file tail $::env(CHECK_NETLIST)], [file tail $::env(CHECK_SPEF)], [file tail $sdc]"
lassign [measure $low $high] leaves mean leads outside
if {![dict size $leads]} { fail "no SRAM clock pin found" }
report_window $leaves $mean $leads $low $high
report_slack $leads
report_design
set failures $outside

# ============================================================================
# Self-test
# ============================================================================
if {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST)} {
  set macro [lindex [dict keys $leads] 0]
  set pin [get_pins $macro/A_CLK]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set extra [expr {[lindex [dict get $leads $macro A_CLK] 1] - $low + 0.1}]
  puts [format "\nself-test: %.3f ns more on the clock net from %s to %s" $extra [get_full_name $driver] [get_full_name $pin]]
  set wire [expr {[arrival $pin] - [arrival $driver]}]
  set_assigned_delay -net -from $driver -to $pin [expr {$wire + $extra}]
  lassign [measure $low $high] leaves mean damaged outside
  report_window $leaves $mean [dict filter $damaged key $macro] $low $high
  if {!$outside} {
    puts "self-test: FAIL, the delayed pin stayed inside the window"
    exit 1
  }
  puts "self-test: PASS, $outside pin outside the window"
}

puts [format "\ncheck_clock_window %s: %d SRAM clock pins outside %.2f to %.2f ns" $corner $failures $low $high]
if {$failures} { exit 1 }
exit 0
