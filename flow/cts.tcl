# ============================================================================
# cts.tcl : repair on the built tree, and the tree's figures
# ============================================================================
# Port budgets count from the mean arrival at the registers, which exists
# only now: the constraints are read again before setup and hold repair.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(FLOW_DIR)/modes.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Cells keep their places, as in the repair after placement
repair_timing_helper -skip_cell_moves -skip_placing_again
detailed_placement

source $::env(FLOW_DIR)/spare_gaps.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_tns > $report
report_wns >> $report
report_tns -min >> $report
report_wns -min >> $report
report_checks -path_delay max -group_path_count 30 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report

# ============================================================================
# Insertion delay, SRAM clock pins and port registers
# ============================================================================
# Latency of the clock's rising edge at a pin, midway between early and late
proc rise_arrival {clock pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

foreach {clock inputs outputs} {
  clk  {smp_* m_axis_tready} {m_axis_*}
  pclk {paddr* psel penable pwrite pwdata*} {prdata* pready pslverr irq}
} {
  set port_pins {}
  foreach inst [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                       [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]] {
    if {[get_full_name $inst] eq "" || [get_property $inst is_macro]} continue
    foreach pin [get_pins -of_objects $inst -filter "name == CLK"] {
      dict set port_pins [get_full_name $pin] $pin
    }
  }
  set port_pins [dict values $port_pins]

  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set mean [mean_clock_arrival $clock $scene]
    set worst 0.0
    foreach pin $port_pins {
      set time [rise_arrival $clock $pin $scene]
      if {$time ne ""} { set worst [expr {max($worst, abs($time - $mean))}] }
    }
    puts [format "clock %s %s: insertion delay %.3f ns, %d port registers, farthest %.3f ns from the mean" \
      $clock $scene $mean [llength $port_pins] $worst]
  }
}

foreach scene [lmap scene [sta::scenes] {$scene name}] {
  foreach pin [get_pins {*u_macro/A_CLK *u_macro/B_CLK}] {
    set time [rise_arrival clk $pin $scene]
    if {$time ne ""} { puts [format "clock clk %s: %s at %.3f ns" $scene [get_full_name $pin] $time] }
  }
}
report_clock_skew
