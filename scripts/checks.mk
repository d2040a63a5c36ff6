# ============================================================================
# checks.mk : scan flush, reset check and SRAM clock window
# ============================================================================

include tools/checks.mk

FINAL_NETLIST ?= $(RESULTS)/6_final.v
CHECKS_DIR    ?= $(OUT)/checks

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS := +define+FUNCTIONAL \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(CELL_MODELS)/sg13g2_stdcell.v \
  -v $(CELL_MODELS)/sg13g2_udp.v

.PHONY: scan-flush xcheck check-clock check-gates paths clock-tree-power port-reference

# ============================================================================
# Scan flush
# ============================================================================
# Each run also damages two copies of the netlist, one with two links
# swapped between chains and one with a link cut, and flushes them against
# the good netlist's chain table. Both the trace and the flush must fail on
# each copy, so a blind check can't pass.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_TB  := tests/scan/scan_flush_tb.sv

scan-flush: $(FINAL_NETLIST)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_flush.py trace $(FINAL_NETLIST) --lengths $(SCAN_DIR)/chains.hex
	$(GATE_SIM) --top scan_flush_tb $(GATE_MODELS) $(FINAL_NETLIST) $(SCAN_TB) +chains=$(SCAN_DIR)/chains.hex \
	  > $(SCAN_DIR)/flush.log 2>&1 || { cat $(SCAN_DIR)/flush.log; exit 1; }
	grep -v warning $(SCAN_DIR)/flush.log
	for kind in swap cut; do \
	  damaged=$(SCAN_DIR)/damaged_$$kind; \
	  python3 scripts/scan_flush.py damage $(FINAL_NETLIST) $$damaged.v --kind $$kind || exit 1; \
	  ! python3 scripts/scan_flush.py trace $$damaged.v > $$damaged.trace || exit 1; \
	  grep '^FAIL\|^SCAN TRACE' $$damaged.trace || exit 1; \
	  ! $(GATE_SIM) --top scan_flush_tb $(GATE_MODELS) $$damaged.v $(SCAN_TB) +chains=$(SCAN_DIR)/chains.hex \
	    > $$damaged.log 2>&1 || exit 1; \
	  grep 'cycle [0-9]' $$damaged.log; \
	  grep '^SCAN FLUSH FAIL' $$damaged.log || exit 1; \
	done
	@echo "scan-flush: final netlist flushes, both damaged copies fail"

# ============================================================================
# Four-state reset check
# ============================================================================
# A copy of the netlist with the reset of the m_axis_tvalid flop tied off
# must fail, so a blind check can't pass.
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_TB  := tests/xcheck/xcheck_tb.sv

xcheck: $(FINAL_NETLIST)
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(GATE_SIM) --top xcheck_tb $(GATE_MODELS) $(FINAL_NETLIST) $(XCHECK_TB) \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || { cat $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -v warning $(XCHECK_DIR)/xcheck.log
	python3 scripts/xcheck.py $(FINAL_NETLIST) $(XCHECK_DIR)/damaged.v --port m_axis_tvalid
	! $(GATE_SIM) --top xcheck_tb $(GATE_MODELS) $(XCHECK_DIR)/damaged.v $(XCHECK_TB) \
	  > $(XCHECK_DIR)/damaged.log 2>&1
	grep '^m_axis_tvalid\|^XCHECK FAIL' $(XCHECK_DIR)/damaged.log
	@echo "xcheck: control outputs of the final netlist known from reset on, damaged copy fails"

# ============================================================================
# SRAM clock window
# ============================================================================
# Reads the layout in $(RESULTS) as it stands and rebuilds nothing: a missing
# netlist or extraction fails the check. Both corners time the flow's own
# extraction unless CLOCK_SPEF names another.
CLOCK_SPEF ?= $(RESULTS)/6_final.spef

check-clock:
	for corner in slow fast; do \
	  CHECK_NETLIST=$(RESULTS)/6_final.v CHECK_SPEF=$(CLOCK_SPEF) CHECK_CORNER=$$corner CHECK_SELFTEST=1 \
	    $(PNR_EXE) -threads $(THREADS) -exit -no_init scripts/check_clock_window.tcl || exit 1; \
	done
	@echo "check-clock: SRAM clock pins within the window at both corners, delayed pin fails"

# ============================================================================
# Clock gates and insertion delay
# ============================================================================
# Enable setup and hold of every clock gate, and the tree's insertion delay
# by unit, at each corner. Sign-off extraction may be named per corner.
GATES_DIR       ?= $(OUT)/checks/gates
GATES_SPEF_slow ?= $(CLOCK_SPEF)
GATES_SPEF_fast ?= $(CLOCK_SPEF)

check-gates:
	mkdir -p $(GATES_DIR)
	for pair in slow:$(GATES_SPEF_slow) fast:$(GATES_SPEF_fast); do \
	  corner=$${pair%%:*}; \
	  CHECK_NETLIST=$(RESULTS)/6_final.v CHECK_SPEF=$${pair#*:} CHECK_CORNER=$$corner CHECK_SELFTEST=1 \
	    $(PNR_EXE) -threads $(THREADS) -exit -no_init scripts/clock_gates.tcl > $(GATES_DIR)/$$corner.log 2>&1 \
	    || { grep -v WARNING $(GATES_DIR)/$$corner.log | tail -40; exit 1; }; \
	  grep -v WARNING $(GATES_DIR)/$$corner.log > $(GATES_DIR)/$$corner.txt; \
	  grep -A1 "^clock clk" $(GATES_DIR)/$$corner.txt; grep "^worst enable\|^self-test" $(GATES_DIR)/$$corner.txt; \
	done
	@echo "check-gates: every clock gate enable meets setup and hold at both corners, late enables fail"

# ============================================================================
# Worst paths for the run records
# ============================================================================
# The sign-off reports hold five paths of each group, so the records time
# the final netlist again on the extraction of a whole sign-off run
# (PATHS_RUN), each mode and corner in a session of its own.
PATHS_RUN     ?= $(OUT)/signoff/a0
PATHS_NETLIST ?= $(FINAL_NETLIST)
PATHS_DIR     ?= $(CHECKS_DIR)/paths

paths:
	rm -rf $(PATHS_DIR)
	mkdir -p $(PATHS_DIR)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    spef=$$(ls $(PATHS_RUN)/parasitics/$$corner*.spef) || exit 1; \
	    PATHS_NETLIST=$(PATHS_NETLIST) PATHS_SPEF=$$spef PATHS_SDC=constraints/$$mode.sdc PATHS_CORNER=$$corner \
	      PATHS_OUT=$(PATHS_DIR)/timing/$$mode/$$(basename $$spef .spef) $(PNR_EXE) -threads $(THREADS) -exit -no_init scripts/worst_paths.tcl \
	      > $(PATHS_DIR)/$$mode.$$corner.log 2>&1 || { tail -20 $(PATHS_DIR)/$$mode.$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/timing_excerpt.py $(PATHS_DIR) --setup 10 --hold 5 > $(PATHS_DIR)/paths.rst
	@echo "paths: tables in $(PATHS_DIR)/paths.rst"

# The register that the port budgets count from in the layout tool's timing
# session, on the slow extraction of PATHS_RUN, with the arrival of PORT_PIN
# (the reference that a sign-off timing report names) beside it
PORT_PIN ?=
port-reference:
	mkdir -p $(PATHS_DIR)
	spef=$$(ls $(PATHS_RUN)/parasitics/slow*.spef) || exit 1; \
	PATHS_NETLIST=$(PATHS_NETLIST) PATHS_SPEF=$$spef PATHS_SDC=constraints/func.sdc PORT_PIN='$(PORT_PIN)' \
	  $(PNR_EXE) -threads 1 -exit -no_init tests/probes/port_reference.tcl > $(PATHS_DIR)/port_reference.log 2>&1; \
	status=$$?; grep -E '^(clk|pclk|Error)' $(PATHS_DIR)/port_reference.log; exit $$status

# ============================================================================
# Clock tree power estimate
# ============================================================================
# Prices the tree of the layout in $(RESULTS) at the switching rates of an
# earlier sign-off run's activity (TREE_ACTIVITY), at the typical corner.
TREE_SPEF     ?= $(CLOCK_SPEF)
TREE_ACTIVITY ?= $(OUT)/signoff/a0/activity/activity.tcl
TREE_TABLE    ?= $(OUT)/checks/clock_tree_power.tsv

clock-tree-power:
	mkdir -p $(dir $(TREE_TABLE))
	TREE_NETLIST=$(RESULTS)/6_final.v TREE_SPEF=$(TREE_SPEF) TREE_ACTIVITY=$(TREE_ACTIVITY) TREE_TABLE=$(TREE_TABLE) \
	  $(PNR_EXE) -threads $(THREADS) -exit -no_init scripts/clock_tree_power.tcl
