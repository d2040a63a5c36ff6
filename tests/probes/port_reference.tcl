# ============================================================================
# port_reference.tcl : the register that the port budgets count from, in the
#                      layout tool's timing session
# ============================================================================
# The committed constraints place every port budget at the clock arrival of
# one register, the one nearest the mean clock arrival, which the sourced
# helper picks in the session that reads them. This probe reads the final
# netlist on one sign-off extraction at the slow corner, as the worst-path
# records do (scripts/worst_paths.tcl), and prints for clk and pclk:
#   - how many register clock pins the helper averaged, and their mean;
#   - how many rising-edge register clock pins of the clock there are in all;
#   - the reference pin it picked, and the arrival of a pin named in
#     PORT_PIN (the reference of the sign-off run, read from its report).
# Environment: PATHS_NETLIST, PATHS_SPEF, PATHS_SDC, PORT_PIN (optional).
# Exits 2 when an input is missing or the helper returns no pin.

foreach name {PATHS_NETLIST PATHS_SPEF PATHS_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "Error: $name is not set or not readable"
    exit 2
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $sram_cells { read_lef $sram_dir/lef/$cell.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells { read_liberty $sram_dir/lib/${cell}_slow_1p08V_125C.lib }
read_verilog $::env(PATHS_NETLIST)
link_design jiuhua_rx
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# The early and late arrival at a clock pin and their midway, as the helper
# reads them
proc mid_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [format "%.4f (early %.4f, late %.4f)" [expr {($early + $late) / 2}] $early $late]
}

set status 0
foreach clock {clk pclk} {
  set found [::clock_arrival::sinks $clock]
  if {![dict size $found]} {
    puts "$clock: the helper returned no register"
    set status 2
    continue
  }
  set pins [dict get $found [lindex [dict keys $found] 0]]
  set mean [::clock_arrival::mean $pins]
  set all [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set every [all_registers -clock_pins]
  set reference [lindex [at_mean_arrival $clock] end]
  puts [format "%s: helper averaged %d pins, mean %.4f ns; rise_clock registers %d; all register clock pins %d" \
          $clock [dict size $pins] $mean [llength $all] [llength $every]]
  puts [format "%s: reference pin %s at %s ns" $clock [get_full_name $reference] [mid_arrival $reference $clock]]
  if {$clock eq "clk" && [info exists ::env(PORT_PIN)] && $::env(PORT_PIN) ne ""} {
    set other [get_pins -quiet $::env(PORT_PIN)]
    if {[llength $other] != 1} {
      puts "clk: PORT_PIN $::env(PORT_PIN) not found"
      set status 2
    } else {
      set in [dict exists $pins $other]
      puts [format "clk: PORT_PIN %s at %s ns, averaged by the helper: %s" \
              $::env(PORT_PIN) [mid_arrival $other $clock] [expr {$in ? "yes" : "no"}]]
    }
  }
  # Which units the averaged pins come from
  set units {}
  foreach {pin t} $pins {
    set name [get_full_name $pin]
    set unit [lindex [split $name .] 0]
    if {[string match spare_* $unit]} { set unit spare }
    dict incr units $unit
  }
  puts "$clock: averaged pins by unit: $units"
}
exit $status
