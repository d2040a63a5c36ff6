# ============================================================================
# views.tcl : hand-off views of the final layout, one corner a session
# ============================================================================
# RESULTS names the layout, CORNER (slow, typ or fast) the Liberty corner and
# VIEWS the folder. Each corner gets a session of its own, since a view
# written with several corners loaded takes the slow clock-to-output. The
# constraints are read without their driving cells, which would otherwise
# count into every arc of the view.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(CORNER)
set views    $::env(VIEWS)

set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C  typ sg13g2_stdcell_typ_1p20V_25C  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram/lib/${macro}_$sram_lib.lib
}
read_db $::env(RESULTS)/6_final.odb

# Constraints without driving cells
set channel [open $::env(PROJECT_DIR)/constraints/func.sdc]
set text [read $channel]
close $channel
set sdc $views/jiuhua_rx_func.sdc
set channel [open $sdc w]
puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/jiuhua_rx_$corner.spef
write_timing_model -library_name jiuhua_rx_$corner $views/jiuhua_rx_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/jiuhua_rx.lef
  write_verilog -remove_cells {sg13g2_fill_*} $views/jiuhua_rx.v
}
