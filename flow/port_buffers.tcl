# ============================================================================
# port_buffers.tcl : buffers at the test input pins
# ============================================================================
# scan_en and test_mode are held by case analysis in every mode that sign-off
# times, so the placer's port buffering passes them by. Each gets one buffer
# at its pin once the last spare is joined to scan_en, so that the pin sees
# one cell and the rest of the net hangs below it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

foreach port {scan_en test_mode} {
  set pin [$block findBTerm $port]
  set box [[lindex [$pin getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell sg13g2_buf_2 -net $port \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_buffered
}

global_connect
detailed_placement

foreach port {scan_en test_mode} {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} { error "port_buffers: $port drives [llength $loads] pins, not one buffer" }
}

# Setup repair on the built tree may take out a port buffer whose load lies
# close to the pin: scan_in[7] of the compact layout lost its own and met
# its first flop directly
source $::env(FLOW_DIR)/port_restore.tcl
