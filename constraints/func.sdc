# ============================================================================
# func.sdc : functional-mode constraints of jiuhua_rx
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk  -period 8.51 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================
# Functional mode holds the scan muxes and the reset bypass on their mission inputs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk: channelizer samples (west)
# ============================================================================
set clk_board [at_mean_arrival clk]

set_input_delay {*}$clk_board -max 3.8 [get_ports {smp_valid smp_chan[*] smp_i[*] smp_q[*]}]
set_input_delay {*}$clk_board -min 0.0 [get_ports {smp_valid smp_chan[*] smp_i[*] smp_q[*]}]

# ============================================================================
# clk: AXI4-Stream to the MAC (east)
# ============================================================================
set_input_delay  {*}$clk_board -max 5.5 [get_ports m_axis_tready]
set_input_delay  {*}$clk_board -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_board -max 5.5 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$clk_board -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]

# ============================================================================
# clk: test ports (south)
# ============================================================================
# Half the period, as for every port without a budget of its own
set test_inputs [get_ports {test_mode scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set test_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$clk_board -max 4.255 $test_inputs
set_input_delay  {*}$clk_board -min 0.0   $test_inputs
set_output_delay {*}$clk_board -max 4.255 $test_outputs
set_output_delay {*}$clk_board -min 0.0   $test_outputs

# ============================================================================
# pclk: APB3 and interrupt (north)
# ============================================================================
set pclk_board [at_mean_arrival pclk]

set_input_delay  {*}$pclk_board -max 10.0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay  {*}$pclk_board -min 0.0  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$pclk_board -max 10.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_board -min 0.0  [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_board -max 12.5 [get_ports irq]
set_output_delay {*}$pclk_board -min 0.0  [get_ports irq]

# The pclk chain enters and leaves on scan_in[16] and scan_out[16]
set_input_delay  {*}$pclk_board -max 12.5 [get_ports {scan_in[16]}]
set_input_delay  {*}$pclk_board -min 0.0  [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_board -max 12.5 [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_board -min 0.0  [get_ports {scan_out[16]}]

# ============================================================================
# Resets
# ============================================================================
# Both resets assert asynchronously and are released through reset_sync, so
# only a bound to the recovery checks of the first stages is kept.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Clock crossings
# ============================================================================
# clk and pclk are asynchronous. Every crossing is a sync_2ff or data held
# steady behind one, so each path gets a bound in place of a full check.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
