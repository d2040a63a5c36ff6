# ============================================================================
# b1.mk : the tools behind the B1 targets
# ============================================================================

# Equivalence of the B1 netlist with the B1 RTL
B1_EQUIV_CMD = tools/b1_equiv.sh
