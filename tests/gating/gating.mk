# ============================================================================
# gating.mk : testbench runs with each clock gate forced
# ============================================================================

# Every gate by default, or a list of paths or path suffixes
GATES ?=

.PHONY: gate-force

gate-force:
	tests/gating/force_enable.sh $(GATES)
