# ============================================================================
# ir.tcl : static IR drop of the routed layout on simulated activity
# ============================================================================
set activity $::env(POWER_ACTIVITY)
set out      $::env(IR_OUT)

source [file join [file dirname [info script]] typical.tcl]

read_db $::env(IR_ODB)
read_spef $::env(POWER_SPEF)
source $::env(POWER_OUT)/ports.sdc
source [file join [file dirname [info script]] annotate.tcl]

# ============================================================================
# Feed points
# ============================================================================
# The chip's feed points on the TopMetal1 straps, as the sign-off
# configuration lists them, each a 4 um square at the nominal supply
set sources [open $::env(IR_SOURCES) r]
set points [dict create VDD {} VSS {}]
set net ""
while {[gets $sources line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> net]} continue
  if {[regexp {\["TopMetal1",\s*([\d.]+),\s*([\d.]+)\]} $line -> x y]} {
    dict lappend points $net [list $x $y]
  }
}
close $sources

foreach {net volts} {VDD 1.2 VSS 0.0} {
  if {[llength [dict get $points $net]] == 0} {
    puts "IR FAIL no feed points of $net in $::env(IR_SOURCES)"
    exit 1
  }
  set vsrc [open $out/$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $vsrc "[lindex $point 0], [lindex $point 1], 4, $volts"
  }
  close $vsrc
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
}
