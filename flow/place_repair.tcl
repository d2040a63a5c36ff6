# ============================================================================
# place_repair.tcl : setup repair, spares and scan on the legal placement
# ============================================================================
# The placer only weighted nets by slack and left the netlist alone, so the
# long nets of the placed design are buffered and sized here, outside any
# region, and legalized. Repair may draw a unit's interface gates and ties
# towards the far side, so the spares and the chains come after it, on the
# cells' final places. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_cell_moves -skip_placing_again
repair_design_helper
detailed_placement

source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# Supply pins of the spare cells and scan buffers
global_connect

# Chains and scan buffers load every flop output and the scan ports: sizes
# and buffers only, so that no unit cell leaves its spare grid
estimate_parasitics -placement
repair_timing -setup -sequence {size buffer} -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_clock_min_period >> $report
report_checks -path_delay max -group_path_count 30 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report
