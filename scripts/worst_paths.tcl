# ============================================================================
# worst_paths.tcl : worst setup and hold paths of one mode and corner
# ============================================================================
# Reads PATHS_NETLIST, PATHS_SPEF, PATHS_SDC and PATHS_CORNER (slow or fast)
# and writes the ten worst setup and five worst hold paths of every path
# group into PATHS_OUT, as setup.rpt and hold.rpt.

set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set sram_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

foreach name {PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 2
  }
}
set corner $::env(PATHS_CORNER)
if {![dict exists $corner_libs $corner]} {
  puts "Error: PATHS_CORNER must be slow or fast, not $corner"
  exit 2
}

# ============================================================================
# Design and corner
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
lassign [dict get $corner_libs $corner] cell_lib sram_suffix
set files [list $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_SDC) $platform/lib/$cell_lib.lib]
foreach cell $sram_cells { lappend files $sram_dir/lib/${cell}_$sram_suffix.lib }
foreach file $files {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 2
  }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $sram_cells { read_lef $sram_dir/lef/$cell.lef }
read_liberty $platform/lib/$cell_lib.lib
foreach cell $sram_cells { read_liberty $sram_dir/lib/${cell}_$sram_suffix.lib }
read_verilog $::env(PATHS_NETLIST)
link_design jiuhua_rx
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================
file mkdir $::env(PATHS_OUT)
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 4 > $::env(PATHS_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 4 > $::env(PATHS_OUT)/hold.rpt
report_wns -digits 4
report_worst_slack -min -digits 4
