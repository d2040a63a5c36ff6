# ============================================================================
# pdn.tcl : block power grid
# ============================================================================
# Metal1 rails under vertical TopMetal1 straps, and horizontal Metal5 straps
# over the SRAMs. The TopMetal1 straps are the block's supply pins: the chip's
# TopMetal2 straps cross them. The SRAMs bring VDD!, VDDARRAY! and VSS!
# upright on Metal4, which Metal5 straps of their own cross.

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 100.32 -offset 23.04 -spacing 46.16

# Every rail takes a full via stack at each strap of its net. The rows carry
# no Metal5 straps, because a rail under one got no stack to TopMetal1, only
# a two-cut via to the strap, and dropped 88 mV.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================
# Straps every 10 um cross each supply pin several times along its height
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0 -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -pitch 10.08 -offset 2.0 -spacing 3.44
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
