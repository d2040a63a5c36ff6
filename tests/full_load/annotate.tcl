# ============================================================================
# annotate.tcl : simulated net activity onto every pin
# ============================================================================
# Every pin of a net takes the net's simulated density and duty. A net that
# the simulation did not count stops the run.
set density [dict create]
set channel [open $activity/nets.tsv r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name per_ns duty
  dict set density $name [list $per_ns $duty]
}
close $channel

set annotated 0
set missing {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set pins [get_pins -quiet -of_objects $net]
  if {![dict exists $density $name]} {
    if {[llength $pins] > 0} { lappend missing $name }
    continue
  }
  lassign [dict get $density $name] per_ns duty
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density $per_ns -duty $duty
    incr annotated [llength $pins]
  }
  set port [get_ports -quiet $name]
  if {[llength $port] > 0 && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $per_ns -duty $duty
  }
}
if {[llength $missing] > 0} {
  puts "ANNOTATE FAIL [llength $missing] nets without activity, first [lrange $missing 0 2]"
  exit 1
}
puts "annotated pins $annotated"
