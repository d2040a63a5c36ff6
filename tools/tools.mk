# ============================================================================
# tools.mk : the tools behind each step of the Makefile
# ============================================================================

# Synthesis
SYNTH_CMD   = gatesyn tools/synth.tcl

# Place and route: the layout flow's scripts run on this OpenROAD-compatible tool
PNR_EXE     = /usr/local/bin/laypnr

# Equivalence of the placed netlist with the RTL
EQUIV_CMD   = tools/equiv.sh


# Testbench runs in the four-state simulator
BENCH_FOUR_STATE = tools/bench_four_state.sh
