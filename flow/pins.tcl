# ============================================================================
# pins.tcl : port edges by interface
# ============================================================================
source $::env(FLOW_DIR)/plan.tcl

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return $names
}

set halo $::plan(halo)
lassign $::plan(box,u_fft.u_in0)   - - column_x1 in0_y1
lassign $::plan(box,u_sync.u_hist) - hist_y0 - -
lassign $::plan(region,u_dec)      court_x0 court_y0 - court_y1

# West: samples enter the sync channel
set_io_pin_constraint -region "left:[expr {$in0_y1 + $halo}]-[expr {$hist_y0 - $halo}]" \
  -pin_names [port_names {smp_*}]

# East: AXI4-Stream leaves at the mouth of the decoder court
set_io_pin_constraint -region "right:[expr {$court_y0 + $halo}]-[expr {$court_y1 - $halo}]" \
  -pin_names [port_names {m_axis_*}]

# North: APB3 and interrupt above the west column
set_io_pin_constraint -region "top:$::plan(x0)-$column_x1" \
  -pin_names [port_names {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}]

# South: clock, reset and test between the west column and the decoder
set_io_pin_constraint -region "bottom:[expr {$column_x1 + $halo}]-[expr {$court_x0 - $halo}]" \
  -pin_names [port_names {clk rst_n test_mode scan_en scan_in* scan_out*}]
