# ============================================================================
# b1.tcl : metal-only change of A0 into revision B1
# ============================================================================
read_db $::env(A0_DB)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

global_route -start_incremental

# ============================================================================
# Queries
# ============================================================================
proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Loads of a constant from kept tie cells. A0 keeps each tie and its net
# through the flow, since a split or merged constant can't be changed in metal.
proc tie_loads {net_name tie_master} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "b1: no net $net_name, so A0 did not keep its tie" }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_master} {
    error "b1: $net_name is not driven by a $tie_master cell"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Unused spare cells: every input still on the cluster's tie-low net
array set spare_used {}
proc spare_near {cell point} {
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_*_$cell $name] || [info exists ::spare_used($name)]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [lsearch {D A B} [[$iterm getMTerm] getName]] >= 0} {
        if {![string match spare_*_low [[$iterm getNet] getName]]} { set free 0 }
      }
    }
    if {!$free} continue
    set box [$inst getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    if {[distance $here $point] < $best_distance} {
      set best $inst
      set best_distance [distance $here $point]
    }
  }
  if {$best eq ""} { error "b1: no free spare $cell" }
  set ::spare_used([$best getName]) 1
  puts [format "b1: %-22s %7.1f um from (%.1f %.1f)" [$best getName] $best_distance {*}$point]
  return $best
}

# Tie-low net of the spare cluster nearest a point
set low_nets {}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} { lappend low_nets $net }
}

proc low_net_near {point} {
  set best ""
  set best_distance 1e9
  foreach net $::low_nets {
    set here [iterm_center [net_driver $net]]
    if {[distance $here $point] < $best_distance} {
      set best $net
      set best_distance [distance $here $point]
    }
  }
  return $best
}

# A register found by its instance name: synthesis keeps register names
# (with a suffix of its own) but not always the name of the output net
proc register_inst {name} {
  set escaped [string map {\[ \\\[ \] \\\]} $name]
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {$inst_name ne $escaped && [string first "$escaped\$" $inst_name] != 0} continue
    # Repair buffers and clones take their driver's name with a suffix
    if {[$inst findITerm Q] ne "NULL"} { return $inst }
  }
  error "b1: no register $name"
}

proc register_net {name} {
  [[register_inst $name] findITerm Q] getNet
}

# A net and the nets behind buffers of it
proc buffer_tree {net} {
  set tree {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return $tree
}

# The net that drives a buffer tree
proc buffer_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The net of a buffer tree with a pin closest to a point. A net that already
# drives eight pins is passed over, since the Liberty fanout limit of 8 holds
# at sign-off.
proc signal_near {net point} {
  set best $net
  set best_distance 1e9
  foreach net [buffer_tree $net] {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads >= 8} continue
    foreach iterm [$net getITerms] {
      if {[distance [iterm_center $iterm] $point] < $best_distance} {
        set best $net
        set best_distance [distance [iterm_center $iterm] $point]
      }
    }
  }
  return $best
}

# Moves a pin to another net and notes both nets for rerouting. Kept ties,
# their nets and the spare gates are dont_touch, which is lifted for the move.
set touched {}
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set inst_kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    lappend ::touched $old
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_kept
  lappend ::touched $net
}

proc gate_pin {inst pin} { $inst findITerm $pin }

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# ============================================================================
# Change 1: saturation level 63 to 48
# ============================================================================
# Every bit that changes goes from 1 to 0. Its loads move to the tie-low net
# of the nearest spare cluster, so the change uses no gate.
set sat_a0 63
set sat_b1 48
set sat_moved 0
for {set bit 0} {$bit < 6} {incr bit} {
  set a0_bit [expr {($sat_a0 >> $bit) & 1}]
  set b1_bit [expr {($sat_b1 >> $bit) & 1}]
  if {$a0_bit == $b1_bit} continue
  if {$b1_bit} { error "b1: bit $bit of the saturation level would need a high tie" }
  foreach iterm [tie_loads "u_dec.sat_level\[$bit\]" sg13g2_tiehi] {
    reconnect $iterm [low_net_near [iterm_center $iterm]]
    incr sat_moved
  }
}
puts "b1: saturation level, $sat_moved tie loads moved to spare tie-low nets"

# ============================================================================
# Change 2: sticky UNCORRECTED bit
# ============================================================================
# The read multiplexer input that the tie u_regs.u_b1_status_tie drives
set status_loads [tie_loads u_regs.b1_status sg13g2_tielo]
set anchor [iterm_center [lindex $status_loads 0]]

# The flop must sit on the ungated clk: a clock gate on its way up stops the ECO
set flop [spare_near sdfrbpq_1 $anchor]
set net [[gate_pin $flop CLK] getNet]
for {set depth 0} {[llength [$net getBTerms]] == 0} {incr depth} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || $depth > 100} { error "b1: clock of [$flop getName] has no root" }
  set master [[$driver getInst] getMaster]
  if {[string match *lgcp* [$master getName]]} { error "b1: [$flop getName] sits behind a clock gate" }
  set net [[[$driver getInst] findITerm A] getNet]
}
if {[[lindex [$net getBTerms] 0] getName] ne "clk"} { error "b1: [$flop getName] is not clocked by clk" }

set here   [iterm_center [gate_pin $flop Q]]
set status [[gate_pin $flop Q] getNet]

# Reset of the register file. A0 may have tied the spare flop's reset high.
set reset [buffer_root [[[register_inst u_regs.dec_status_clear] findITerm RESET_B] getNet]]
if {[lsearch [buffer_tree $reset] [[gate_pin $flop RESET_B] getNet]] < 0} {
  reconnect [gate_pin $flop RESET_B] [signal_near $reset $here]
  puts "b1: reset of [$flop getName] moved to that of the register file"
}

# Set term: done_event (ev_cw_done with units_ticked) and ev_cw_fail
set fail_n [new_net u_regs.b1_fail_n]
set fail   [new_net u_regs.b1_fail]
set set_n  [new_net u_regs.b1_set_n]
set gate [spare_near nand2_1 $here]
reconnect [gate_pin $gate A] [signal_near [register_net u_dec.ev_cw_done] $here]
reconnect [gate_pin $gate B] [signal_near [register_net u_dec.ev_cw_fail] $here]
reconnect [gate_pin $gate Y] $fail_n
set gate [spare_near inv_1 $here]
reconnect [gate_pin $gate A] $fail_n
reconnect [gate_pin $gate Y] $fail
set gate [spare_near nand2_1 $here]
reconnect [gate_pin $gate A] $fail
reconnect [gate_pin $gate B] [signal_near [register_net u_regs.units_ticked] $here]
reconnect [gate_pin $gate Y] $set_n

# Hold term: the bit unless a write of DEC_STATUS has 1 in bit 0
set clear_n [new_net u_regs.b1_clear_n]
set hold_n  [new_net u_regs.b1_hold_n]
set gate [spare_near nand2_1 $here]
reconnect [gate_pin $gate A] [signal_near [register_net u_regs.dec_status_clear] $here]
reconnect [gate_pin $gate B] [signal_near [register_net {u_regs.reg_wdata[0]}] $here]
reconnect [gate_pin $gate Y] $clear_n
set gate [spare_near nand2_1 $here]
reconnect [gate_pin $gate A] $clear_n
reconnect [gate_pin $gate B] $status
reconnect [gate_pin $gate Y] $hold_n

# Next state into the flop, whose scan pins stay on their chain
set next [new_net u_regs.b1_status_next]
set gate [spare_near nand2_1 $here]
reconnect [gate_pin $gate A] $set_n
reconnect [gate_pin $gate B] $hold_n
reconnect [gate_pin $gate Y] $next
reconnect [gate_pin $flop D] $next

foreach iterm $status_loads {
  reconnect $iterm $status
}

# The flop's output net takes the name of the RTL register, so that the
# sign-off comparison with the B1 RTL pairs the spare flop with
# u_regs.b1_status by name (a register goes by its instance or its output
# net). The tie's net, left without loads, gives the name up first.
set tie_net [$block findNet u_regs.b1_status]
if {$tie_net eq "NULL" || ![$tie_net rename u_regs.b1_status_a0_tie]} {
  error "b1: the tie net u_regs.b1_status could not be renamed"
}
if {![$status rename u_regs.b1_status]} {
  error "b1: the output net of [$flop getName] could not take the name u_regs.b1_status"
}
puts "b1: output net of [$flop getName] named u_regs.b1_status"

puts "b1: spare cells used: [lsort [array names spare_used]]"

# ============================================================================
# Routing
# ============================================================================
# Tie nets left with a driver alone lose their wire too
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "b1: $rerouted nets rerouted"

global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
global_connect

write_db $::env(B1_DB)
