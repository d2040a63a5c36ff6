# ============================================================================
# shift.sdc : scan shift constraints of jiuhua_rx
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================
# Shift holds every flop on its scan input, every clock gate open and both
# reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk: chains 0 to 15 and the clk-side ports
# ============================================================================
set clk_board [at_mean_arrival clk]

set clk_inputs [get_ports {smp_valid smp_chan[*] smp_i[*] smp_q[*] m_axis_tready test_mode scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay  {*}$clk_board -max 10.0 $clk_inputs
set_input_delay  {*}$clk_board -min 0.0  $clk_inputs
set_output_delay {*}$clk_board -max 10.0 $clk_outputs
set_output_delay {*}$clk_board -min 0.0  $clk_outputs

# ============================================================================
# pclk: chain 16 and the APB3 ports
# ============================================================================
set pclk_board [at_mean_arrival pclk]

set pclk_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] scan_in[16]}]
set pclk_outputs [get_ports {prdata[*] pready pslverr irq scan_out[16]}]

set_input_delay  {*}$pclk_board -max 10.0 $pclk_inputs
set_input_delay  {*}$pclk_board -min 0.0  $pclk_inputs
set_output_delay {*}$pclk_board -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_board -min 0.0  $pclk_outputs

# ============================================================================
# Resets
# ============================================================================
# In test mode both reset pins drive their domains' flops directly. The
# tester changes them only with the clocks stopped, so a bound is kept in
# place of a recovery check.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Clock crossings
# ============================================================================
# The two shift clocks are separate tester clocks. Chains never cross
# between them, and mission crossings keep the functional bound.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
