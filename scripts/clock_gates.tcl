# ============================================================================
# clock_gates.tcl : clock tree latency and clock gate enable checks
# ============================================================================

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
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
if {![dict exists $corner_libs $corner]} { fail "CHECK_CORNER must be slow, typ or fast, not $corner" }
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]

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

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Clock network of clk
# ============================================================================
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} { return "" }
  expr {($early + $late) / 2.0}
}

proc is_gate {inst} { regexp {^sg13g2_s?lgcp_} [get_property $inst ref_name] }
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_} [get_property $inst ref_name] }

# Walk down from a clock pin through buffers and inverters. Registers and
# macros are sinks; a clock gate is a node of its own.
proc walk {pin owner} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} return
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $load]
    set port [get_property $load lib_pin_name]
    if {[is_gate $inst]} {
      if {$port ne "CLK"} continue
      set name [get_full_name $inst]
      dict set ::parent $name $owner
      dict set ::members $name {}
      dict set ::repeaters $name 0
      walk [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"] $name
    } elseif {[is_repeater $inst]} {
      dict incr ::repeaters $owner
      foreach out [get_pins -of_objects $inst -filter "direction == output"] {
        walk $out $owner
      }
    } elseif {[get_property $inst is_memory]} {
      lappend ::macro_pins [list $owner $load]
    } elseif {[get_property [get_lib_cells -of_objects $inst] is_sequential]} {
      dict lappend ::members $owner $load
    }
  }
}

set parent    [dict create clk "" pclk ""]
set members   [dict create clk {} pclk {}]
set repeaters [dict create clk 0 pclk 0]
set macro_pins {}
walk [get_ports clk] clk
walk [get_ports pclk] pclk

proc root_of {owner} {
  while {[dict get $::parent $owner] ne ""} { set owner [dict get $::parent $owner] }
  return $owner
}

set gates [lsort [lsearch -all -inline -not -regexp [dict keys $members] {^p?clk$}]]
if {![llength $gates]} { fail "no clock gate found below clk" }

# ============================================================================
# Insertion delay and skew
# ============================================================================
proc stats {pins} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return {0 0 0 0} }
  list [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9]+)\.} $name -> unit]} { return $unit }
  return top
}

set all_pins {}
set unit_pins [dict create]
dict for {owner pins} $members {
  if {[root_of $owner] ne "clk"} continue
  foreach pin $pins {
    lappend all_pins $pin
    dict lappend unit_pins [unit_of [get_full_name $pin]] $pin
  }
}
lassign [stats $all_pins] count low mean high
set clk_gates [lsearch -all -inline -not -regexp [lmap gate $gates { root_of $gate }] pclk]
set clk_repeaters [tcl::mathop::+ {*}[lmap owner [dict keys $repeaters] {
  expr {[root_of $owner] eq "clk" ? [dict get $repeaters $owner] : 0}
}]]
puts [format "clock clk at the %s corner: %d register clock pins, %d clock gates, %d tree buffers" \
  $corner $count [llength $clk_gates] $clk_repeaters]
puts [format "insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns\n" $low $mean $high [expr {$high - $low}]]

puts "Insertion delay by unit (ns)"
puts [format "%-8s  %6s  %7s  %7s  %7s  %7s" Unit Flops Min Mean Max Skew]
foreach unit [lsort [dict keys $unit_pins]] {
  lassign [stats [dict get $unit_pins $unit]] n lo me hi
  puts [format "%-8s  %6d  %7.3f  %7.3f  %7.3f  %7.3f" $unit $n $lo $me $hi [expr {$hi - $lo}]]
}

set ungated [dict get $members clk]
lassign [stats $ungated] n lo me hi
puts [format "\nregisters on the free clock (no gate): %d, mean %.3f ns" $n $me]

# Spare flops must stay on ungated leaves, so that a metal-only change can
# clock them whatever the gates do
set spares_gated 0
set spares_free 0
dict for {owner pins} $members {
  foreach pin $pins {
    if {![string match spare_* [get_full_name $pin]]} continue
    if {$owner eq "clk"} { incr spares_free } else {
      puts "FAIL spare flop [get_full_name $pin] is clocked through $owner"
      incr spares_gated
    }
  }
}
puts [format "spare flops on the free clock: %d, behind a gate: %d" $spares_free $spares_gated]
if {!$spares_free} { fail "no spare flop found on the free clock" }

# ============================================================================
# Clock gate enables
# ============================================================================
proc worst_slack {side pin} {
  set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  get_property [lindex $paths 0] slack
}

proc check_gates {gates} {
  set failed 0
  set rows {}
  foreach gate $gates {
    set enable [get_pins $gate/GATE]
    set setup [worst_slack max $enable]
    set hold  [worst_slack min $enable]
    set flops [llength [dict get $::members $gate]]
    set children [llength [lsearch -all [dict values $::parent] $gate]]
    set verdict PASS
    if {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0 || ($flops == 0 && $children == 0)} {
      set verdict FAIL
      incr failed
    }
    lappend rows [list $verdict $gate $flops $setup $hold]
  }
  list $failed $rows
}

proc text {value} { expr {$value eq "" ? "none" : [format %.3f $value]} }

lassign [check_gates $gates] failed rows
puts "\nClock gates: registers below each, clock lead over its registers and enable slack (ns)"
puts [format "%-4s  %-44s  %-12s  %5s  %6s  %6s  %7s  %7s" "" Gate Parent Flops Gate Lead Setup Hold]
foreach row $rows {
  lassign $row verdict gate flops setup hold
  set gate_time [arrival [get_pins $gate/CLK]]
  lassign [stats [dict get $members $gate]] n lo me hi
  set lead [expr {$n && $gate_time ne "" ? $me - $gate_time : 0}]
  puts [format "%-4s  %-44s  %-12s  %5d  %6s  %6.3f  %7s  %7s" $verdict [string map {.u_icg ""} $gate] \
    [string map {.u_icg ""} [dict get $parent $gate]] $flops [text $gate_time] $lead [text $setup] [text $hold]]
}

set setups [lmap row $rows { lindex $row 3 }]
set holds  [lmap row $rows { lindex $row 4 }]
puts [format "\nworst enable slack at the %s corner: setup %s ns, hold %s ns, %d of %d gates fail" $corner \
  [text [tcl::mathfunc::min {*}[lsearch -all -inline -not $setups {}]]] \
  [text [tcl::mathfunc::min {*}[lsearch -all -inline -not $holds {}]]] $failed [llength $gates]]

# A late enable must fail: with a setup uncertainty of a whole period,
# every gate enable misses
if {[info exists ::env(CHECK_SELFTEST)] && $::env(CHECK_SELFTEST) eq "1"} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup [get_property $clock period] $clock
  }
  lassign [check_gates $gates] missed
  if {$missed != [llength $gates]} { fail "self-test: $missed of [llength $gates] gates failed on a late enable" }
  puts "self-test: every gate fails with a setup uncertainty of one period"
}

if {$failed} { fail "$failed clock gates miss their enable check or clock nothing" }
if {$spares_gated} { fail "$spares_gated spare flops are clocked through a gate" }
puts "clock gates: every enable meets setup and hold at the $corner corner"
