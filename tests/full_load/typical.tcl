# ============================================================================
# typical.tcl : cell and SRAM libraries of the typical corner
# ============================================================================
set sram [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $sram/${macro}_typ_1p20V_25C.lib
}
foreach library $libraries { read_liberty $library }
