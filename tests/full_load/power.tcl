# ============================================================================
# power.tcl : per-instance power of a routed netlist on simulated activity
# ============================================================================
set netlist  $::env(POWER_NETLIST)
set spef     $::env(POWER_SPEF)
set activity $::env(POWER_ACTIVITY)
set out      $::env(POWER_OUT)

source [file join [file dirname [info script]] typical.tcl]

# ============================================================================
# Design and parasitics
# ============================================================================
read_verilog $netlist
link_design jiuhua_rx
read_spef $spef

# ============================================================================
# Clocks and ports
# ============================================================================
# The same lines serve the power breakdown, which times the flop clock
# slews again in its own session.
set ports [open $out/ports.sdc w]
puts $ports "create_clock -name clk -period 8.51 \[get_ports clk\]"
puts $ports "create_clock -name pclk -period 25.0 \[get_ports pclk\]"
puts $ports "set_propagated_clock \[all_clocks\]"
puts $ports "set_driving_cell -lib_cell sg13g2_buf_4 -pin X \[all_inputs\]"
puts $ports "set_load -pin_load 0.020 \[all_outputs\]"
close $ports
source $out/ports.sdc

source [file join [file dirname [info script]] annotate.tcl]

# ============================================================================
# Power per instance
# ============================================================================
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set sum 0.0
foreach instance [get_cells *] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $table "$name\t$cell\t$internal\t$switching\t$leakage\t$total"
  set sum [expr {$sum + $total}]
}

# Decap, fill and antenna cells are in the DEF only. Each takes the leakage
# of a probe instance of its cell, and its pin switching is left out.
set leakage [dict create]
set count 0
set channel [open $activity/physical.tsv r]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell
  if {![dict exists $leakage $cell]} {
    set probe [make_instance power_probe_$cell $cell]
    dict set leakage $cell [lindex [sta::instance_power $probe $scene] 2]
  }
  set value [dict get $leakage $cell]
  puts $table "$name\t$cell\t0.0\t0.0\t$value\t$value"
  set sum [expr {$sum + $value}]
  incr count
}
close $channel
close $table
puts [format "physical cells %d" $count]

# Inputs of the power breakdown, in the settings form that it reads
set inputs [open $out/inputs.tcl w]
puts $inputs "set ::so::libs \[list \"[join $libraries {" "}]\"\]"
puts $inputs "set ::so::spef \[list \"$spef\"\]"
puts $inputs "set ::so::annotate \[list \"$activity/activity.tcl\"\]"
close $inputs
puts [format "POWER total_mw %.4f" [expr {$sum * 1e3}]]
