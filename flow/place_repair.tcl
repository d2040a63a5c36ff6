# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================
# The placer only weighted nets by slack and left the netlist alone, so the
# long nets of the placed design are buffered and sized here, outside any
# region, then legalized again. Cells keep their places, so that each unit
# stays where its region put it, under its spare grid. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing_helper -setup -skip_cell_moves -skip_placing_again
detailed_placement
check_placement
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_tns > $report
report_wns >> $report
report_clock_min_period >> $report
report_checks -path_delay max -group_path_count 30 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report
