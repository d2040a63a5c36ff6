# ============================================================================
# scan_stitch.tcl : scan chains by location
# ============================================================================
# Sixteen chains on clk and one on pclk. Flops are taken along a snake of
# horizontal bands from the south edge, and the clk list is cut into equal
# runs, so each chain covers one compact stretch of the die.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock root of a net: back through clock gates, buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Net on a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Buffer at a port's pin, inside the core, left for legalization
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  lassign [[lindex [$port getBPins] 0] getBoxes] pin_box
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ============================================================================
# Flops by domain, in snake order
# ============================================================================
set band [expr {30 * $dbu}]
set flops(clk)  {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops($root) [list $row $key $inst]
}
foreach domain {clk pclk} {
  set flops($domain) [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($domain)]] {
    lindex $entry 2
  }]
}

# ============================================================================
# Chains
# ============================================================================
set chains {}
set count [llength $flops(clk)]
for {set chain 0} {$chain < 16} {incr chain} {
  set first [expr {$chain * $count / 16}]
  set last  [expr {($chain + 1) * $count / 16 - 1}]
  lappend chains $chain [lrange $flops(clk) $first $last]
}
lappend chains 16 $flops(pclk)

foreach {chain members} $chains {
  # No chain may end on a synchronizer stage, whose output must feed its
  # next stage alone: swap such an end with the flop before it.
  set end [expr {[llength $members] - 1}]
  while {[string match *stage* [[lindex $members $end] getName]]} { incr end -1 }
  if {$end != [llength $members] - 1} {
    set tail [lindex $members $end]
    set members [lreplace $members $end $end]
    lappend members $tail
  }

  # Scan input: a buffer at the port, as at every other input
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [port_buffer $port scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port getNet]
  set net [pin_net $buffer X]
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [pin_net $inst Q]
  }

  # Scan output: replace the tie that held the port low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink ""
  set tie_net [$port getNet]
  while {1} {
    set driver ""
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    set sink [$driver findITerm A]
    set tie_net [$sink getNet]
  }
  if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  # The chains are stitched after the ports were buffered, so a port left
  # without a buffer gets one here: the last flop's Q can also feed logic.
  if {$sink eq ""} {
    set buffer [port_buffer $port scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tie_net
  } else {
    $sink disconnect
    $sink connect $net
  }
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }

  puts "scan_stitch: chain $chain holds [llength $members] flops"
}
