# ============================================================================
# clock_tree_power.tcl : clock tree power estimate of a layout
# ============================================================================
# Every cell of the clk tree switches at the rate of the gate above it (or of
# clk itself), taken from the activity of an earlier power run, so a new tree
# can be priced before its own gate-level run exists.

proc fail {text} {
  puts "Error: $text"
  exit 2
}

foreach name {TREE_NETLIST TREE_SPEF TREE_ACTIVITY TREE_TABLE} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}

# ============================================================================
# Design at the typical corner
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
foreach file [list $::env(TREE_NETLIST) $::env(TREE_SPEF) $::env(TREE_ACTIVITY)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $sram_cells { read_lef $sram_dir/lef/$cell.lef }
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach cell $sram_cells { read_liberty $sram_dir/lib/${cell}_typ_1p20V_25C.lib }
read_verilog $::env(TREE_NETLIST)
link_design jiuhua_rx
read_spef $::env(TREE_SPEF)
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name pclk -period 25 [get_ports pclk]
set_propagated_clock [all_clocks]

# ============================================================================
# Rates of the earlier run
# ============================================================================
# Only its plain assignments are read, one per pin, as density and duty.
namespace eval ::earlier {}
set lines 0
set handle [open $::env(TREE_ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> pin density duty]} continue
  set ::earlier::rate([subst -nocommands -novariables $pin]) $density
  incr lines
}
close $handle
if {$lines == 0} { fail "no pin activity in $::env(TREE_ACTIVITY)" }
if {![info exists ::earlier::rate(clk)]} { fail "no activity for the clk port" }

# ============================================================================
# Tree cells and their root
# ============================================================================
set block [ord::get_db_block]
set tree {}

proc walk {net rate root} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend ::tree [list [$inst getName] $rate buffer $root]
      set next $rate
      set below $root
    } elseif {[regexp {lgcp} $master] && [[$term getMTerm] getName] eq "CLK"} {
      set below [string map {\\ {}} [$inst getName]]
      if {![info exists ::earlier::rate($below.GCLK)]} { fail "no activity for $below.GCLK" }
      lappend ::tree [list [$inst getName] $rate gate $root]
      set next $::earlier::rate($below.GCLK)
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { walk [$output getNet] $next $below }
    }
  }
}

walk [[$block findBTerm clk] getNet] $::earlier::rate(clk) clk
if {[llength $tree] == 0} { fail "no clock tree below clk" }

# ============================================================================
# Power by cell
# ============================================================================
foreach cell $tree {
  lassign $cell name rate kind root
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set_power_activity -pins $pin -density [expr {$rate / 1e9}] -duty 0.5
  }
}

set table [open $::env(TREE_TABLE) w]
puts $table "instance\tkind\troot\tdensity\tpower_w"
set total 0.0
set ungated 0.0
set count 0
foreach cell $tree {
  lassign $cell name rate kind root
  lassign [sta::instance_power [get_cells $name] [sta::cmd_scene]] internal switching
  set power [expr {$internal + $switching}]
  puts $table [join [list [string map {\\ {}} $name] $kind $root $rate $power] \t]
  if {$kind ne "buffer"} continue
  incr count
  set total [expr {$total + $power}]
  if {$root eq "clk" || [regexp {^u_cg_[a-z]+\.u_icg$} $root]} { set ungated [expr {$ungated + $power}] }
}
close $table
puts [format "clock tree: %d cells, %.3f mW, of which %.3f mW on the trunk and unit levels" \
  $count [expr {$total * 1e3}] [expr {$ungated * 1e3}]]
