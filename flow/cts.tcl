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

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Insertion delay, SRAM clock pins and port registers
# ============================================================================
proc register_clock_pins {pins} {
  set clock_pins {}
  foreach pin $pins {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    foreach candidate [get_pins -quiet -of_objects $inst -filter "name == CLK"] {
      lappend clock_pins [get_full_name $candidate]
    }
  }
  lsort -unique $clock_pins
}

foreach {clock inputs outputs} {
  clk  {smp_* m_axis_tready} {m_axis_*}
  pclk {paddr* psel penable pwrite pwdata*} {prdata* pready pslverr irq}
} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    puts [format "clock %s %s: insertion delay %.3f ns, mean over %d registers" \
      $clock $corner [expr {$mean * 1e9}] [dict size $pins]]
  }

  set port_pins [register_clock_pins [concat \
    [all_fanout -from [get_ports $inputs] -endpoints_only -flat] \
    [all_fanin -to [get_ports $outputs] -startpoints_only -flat]]]
  dict for {corner mean} $means {
    set worst 0.0
    foreach pin $port_pins {
      if {![dict exists $pins $pin $corner]} continue
      set worst [expr {max($worst, abs([dict get $pins $pin $corner] - $mean))}]
    }
    puts [format "clock %s %s: port registers %d, farthest %.3f ns from the mean" \
      $clock $corner [llength $port_pins] [expr {$worst * 1e9}]]
  }
}

foreach pin [get_pins -hierarchical */u_macro/?_CLK] {
  set times [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
  if {[dict exists $times clk]} {
    dict for {corner time} [dict get $times clk] {
      puts [format "clock clk %s: %s at %.3f ns" $corner [get_full_name $pin] [expr {$time * 1e9}]]
    }
  }
}
report_clock_skew
