# ============================================================================
# modes.tcl : one flow SDC for both modes
# ============================================================================
# The layout runs with scan_en free, so that the shift paths get hold repair
# beside the mission paths. test_mode stays at 0: its reset bypass is bound
# in shift by the reset ports' own limit. Sign-off holds each mode apart.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift bursts at the tester's pace, so its
# tree to every flop and clock gate gets four functional cycles
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
