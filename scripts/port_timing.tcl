# ============================================================================
# port_timing.tcl : worst slack at each port, for the view check
# ============================================================================
foreach library $::env(LIBERTY) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design jiuhua_rx
read_sdc $::env(SDC)
read_spef $::env(SPEF)

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} { return "" }
  return [format %.5f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set from [list -from $port]
  } elseif {$direction eq "output"} {
    set from [list -to $port]
  } else {
    continue
  }
  puts $out [join [list $name $direction [worst max {*}$from] [worst min {*}$from]] \t]
}
close $out
