# ============================================================================
# synth.tcl : gatesyn synthesis of jiuhua_rx
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILE..

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 4

# ============================================================================
# Libraries, slow corner
# ============================================================================
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Scan flops, clock gates and the tie, probe and delay cells come only from
# the source and the scan step
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp}

# ============================================================================
# Design
# ============================================================================
read_rtl -top jiuhua_rx {*}$rtl_files

# Units stay modules, so that every cell is named after its unit in the flat
# netlist and the layout can give each unit its own region
set_keep_hierarchy {jiuhua_sync jiuhua_fft jiuhua_eq jiuhua_deint jiuhua_dec jiuhua_out jiuhua_regs}

set_design_rules -same_polarity
set_register_policy keep
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

read_sdc -read_dir /opt/signoff $sdc_file

# Every clock gate comes from the clock_gate wrapper, one per register bank.
# They stay as written: gates with equal enables are not merged, and the
# unit gates stay even where an enable reads constant.
set_dont_touch [get_cells -hierarchical {*u_icg}]

# Kept tie cells drive the constants that a metal-only change may flip
set tie_cells [get_cells -hierarchical -quiet {*g_bit*u_tie}]
if {[llength $tie_cells] > 0} {
  set_dont_touch $tie_cells
  set_dont_touch [get_nets -of_objects $tie_cells]
}

# ============================================================================
# Build and write
# ============================================================================
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist -flat -paths $out_dir/jiuhua_rx.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
