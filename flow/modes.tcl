# ============================================================================
# modes.tcl : one flow SDC for both modes
# ============================================================================
# The layout runs with scan_en free, so that the shift paths (Q to SCD) get
# hold repair beside the mission paths. test_mode stays at 0: its reset
# bypass is bound in shift by the reset ports' own limit. Sign-off holds
# each mode apart with both pins under case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en is held still in every mode that sign-off times, so its own tree to
# the flops and clock gates needs no setup or hold in the flow
set_false_path -from [get_ports scan_en]
