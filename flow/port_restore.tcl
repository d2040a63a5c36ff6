# ============================================================================
# port_restore.tcl : a buffer again at every input that meets logic
# ============================================================================
# Any input that meets logic other than buffers, inverters, delay cells and
# antenna diodes gets a new buffer at its pin.
# restore_suffix names the new buffers and nets of the stage that calls it.
if {![info exists restore_suffix]} { set restore_suffix pin_buffer }
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set restored 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || $port in {clk pclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[$bterm getIoType] ne "INPUT" || [llength $loads] == 0} continue
  set logic [lsearch -all -inline -not -regexp [lmap load $loads {[[$load getInst] getMaster] getName}] \
    {^sg13g2_(buf|inv|dlygate|antennanp)}]
  if {[llength $logic] == 0} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  regsub -all {[][]} $port {_} stem
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${stem}${restore_suffix} -net_name ${stem}${restore_suffix}_net
  incr restored
}
if {$restored} {
  puts "port_buffers: $restored input ports buffered again"
  global_connect
  detailed_placement
}
