# ============================================================================
# full_load.mk : block power at full decoder load
# ============================================================================
include tools/full_load.mk

FULL_LOAD_NETLIST ?= $(RESULTS)/6_final.v
FULL_LOAD_DEF     ?= $(FULL_LOAD_NETLIST:.v=.def)
FULL_LOAD_ODB     ?= $(FULL_LOAD_NETLIST:.v=.odb)
FULL_LOAD_SOURCES ?= signoff/$(LEVEL).power.toml
FULL_LOAD_SPEF    ?= $(OUT)/signoff/a0/parasitics/typ_1p20V_25C.spef
FULL_LOAD_DIR     ?= $(OUT)/full_load

# Extra plusargs of the testbench, +revision=B1 for revision B1
FULL_LOAD_BENCH_ARGS ?=

# Counting window of the full-load run in ns: from the second round of
# codeword completions to the last completion of the first frames, while all
# eight channels are in their data fields (about stream cycles 130,200 to
# 479,200)
FULL_LOAD_WINDOW  ?= 1110000 4080000

# The power is taken by the static timer, whose internal power of a flop
# clock pin is that of the sign-off power check. The router's own figure,
# about a fifth lower, is kept beside it for the grid analysis.
STA ?= sta

FULL_LOAD_BENCH := $(FULL_LOAD_DIR)/bench/Vjiuhua_rx_tb
BENCH_SOURCES   := tb/jiuhua_tb_pkg.sv tb/tb_sample_source.sv tb/tb_apb_master.sv tb/tb_axis_sink.sv \
                   tb/tb_scoreboard.sv tb/jiuhua_rx_tb.sv

.PHONY: full-load full-load-case full-load-workload full-load-peak full-load-ir

# ============================================================================
# Case
# ============================================================================
# The case files are kept in tests/full_load/cases. This target writes them
# again from the models.
full-load-case:
	python3 tests/full_load/gen_full_load.py --check

# ============================================================================
# Gate-level testbench
# ============================================================================
# The cells are modelled from the typical Liberty, zero-delay and untraced,
# and the SRAMs take the kit's models.
FULL_LOAD_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
FULL_LOAD_SRAMS    = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
                     RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                     RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     RM_IHPSG13_1P_core_behavioral_bm_bist.v)

$(FULL_LOAD_BENCH): $(FULL_LOAD_NETLIST) tests/full_load/activity.cpp tests/full_load/cell_models.py $(BENCH_SOURCES)
	rm -rf $(FULL_LOAD_DIR)/bench
	mkdir -p $(FULL_LOAD_DIR)/bench
	python3 tests/full_load/cell_models.py $(FULL_LOAD_LIBERTY) --cells $(FULL_LOAD_NETLIST) \
	  --out $(FULL_LOAD_DIR)/bench/cells.v
	$(FULL_LOAD_VERILATE) -Mdir $(FULL_LOAD_DIR)/bench +define+FUNCTIONAL $(FULL_LOAD_SRAMS) $(FULL_LOAD_DIR)/bench/cells.v \
	  $(FULL_LOAD_NETLIST) $(BENCH_SOURCES) tests/full_load/activity.cpp > $(FULL_LOAD_DIR)/bench/build.log 2>&1 \
	  || { tail -20 $(FULL_LOAD_DIR)/bench/build.log; exit 1; }

# ============================================================================
# Runs, activity and power
# ============================================================================
# A run in the folder $(1) takes the case files of $(2) under the name of the
# locked run and counts toggles over the window $(3) in ns, or over the whole
# run. It must end in BENCH PASS, since the bench exits 0 on a failure too.
define full_load_run
	rm -rf $(FULL_LOAD_DIR)/$(1)
	mkdir -p $(FULL_LOAD_DIR)/$(1)/tests $(FULL_LOAD_DIR)/$(1)/activity $(FULL_LOAD_DIR)/$(1)/power
	ln -s $(abspath $(2)) $(FULL_LOAD_DIR)/$(1)/tests/cases
	cd $(FULL_LOAD_DIR)/$(1) && $(abspath $(FULL_LOAD_BENCH)) $(FULL_LOAD_PLUSARGS) $(FULL_LOAD_BENCH_ARGS) +test=workload +period_ns=8.51 \
	  +activity=activity.saif $(if $(3),+activity_from_ns=$(word 1,$(3)) +activity_to_ns=$(word 2,$(3))) \
	  > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep '^BENCH PASS' $(FULL_LOAD_DIR)/$(1)/run.log || { tail -20 $(FULL_LOAD_DIR)/$(1)/run.log; exit 1; }
	grep '^FIGURE\|codewords in\|^ACTIVITY' $(FULL_LOAD_DIR)/$(1)/run.log
	python3 tests/full_load/saif_activity.py $(FULL_LOAD_DIR)/$(1)/activity.saif \
	  --window $(FULL_LOAD_DIR)/$(1)/activity.saif.window --netlist $(FULL_LOAD_NETLIST) --def $(FULL_LOAD_DEF) \
	  --out $(FULL_LOAD_DIR)/$(1)/activity
	POWER_NETLIST=$(FULL_LOAD_NETLIST) POWER_SPEF=$(abspath $(FULL_LOAD_SPEF)) \
	  POWER_ACTIVITY=$(abspath $(FULL_LOAD_DIR)/$(1)/activity) POWER_OUT=$(FULL_LOAD_DIR)/$(1)/power \
	  $(STA) -no_splash -threads 1 -exit tests/full_load/power.tcl > $(FULL_LOAD_DIR)/$(1)/power/power.log 2>&1 \
	  || { tail -20 $(FULL_LOAD_DIR)/$(1)/power/power.log; exit 1; }
	grep '^POWER' $(FULL_LOAD_DIR)/$(1)/power/power.log
	mkdir -p $(FULL_LOAD_DIR)/$(1)/router
	POWER_NETLIST=$(FULL_LOAD_NETLIST) POWER_SPEF=$(abspath $(FULL_LOAD_SPEF)) \
	  POWER_ACTIVITY=$(abspath $(FULL_LOAD_DIR)/$(1)/activity) POWER_OUT=$(FULL_LOAD_DIR)/$(1)/router \
	  $(PNR_EXE) -exit -no_init tests/full_load/power.tcl > $(FULL_LOAD_DIR)/$(1)/router/power.log 2>&1 \
	  || { tail -20 $(FULL_LOAD_DIR)/$(1)/router/power.log; exit 1; }
	grep '^POWER' $(FULL_LOAD_DIR)/$(1)/router/power.log
	python3 scripts/power_breakdown.py $(FULL_LOAD_DIR)/$(1)/power/instances.tsv \
	  --power-script $(FULL_LOAD_DIR)/$(1)/power/inputs.tcl --netlist $(FULL_LOAD_NETLIST) \
	  --work $(FULL_LOAD_DIR)/$(1)/breakdown --json $(FULL_LOAD_DIR)/$(1)/breakdown.json \
	  | tee $(FULL_LOAD_DIR)/$(1)/breakdown.txt
endef

# The locked workload, counted over the whole run as at sign-off, calibrates
# the method against the sign-off figure
full-load-workload: $(FULL_LOAD_BENCH)
	$(call full_load_run,workload,tests/cases,)

full-load-peak: $(FULL_LOAD_BENCH)
	$(call full_load_run,peak,tests/full_load/cases,$(FULL_LOAD_WINDOW))

# Static IR drop of both supplies on the peak run's activity
full-load-ir:
	test -s $(FULL_LOAD_DIR)/peak/activity/nets.tsv || { echo "full-load-ir: run full-load-peak first"; exit 1; }
	mkdir -p $(FULL_LOAD_DIR)/peak/ir
	POWER_ACTIVITY=$(abspath $(FULL_LOAD_DIR)/peak/activity) POWER_OUT=$(FULL_LOAD_DIR)/peak/power \
	  POWER_SPEF=$(abspath $(FULL_LOAD_SPEF)) IR_ODB=$(FULL_LOAD_ODB) IR_SOURCES=$(FULL_LOAD_SOURCES) \
	  IR_OUT=$(FULL_LOAD_DIR)/peak/ir $(PNR_EXE) -exit -no_init tests/full_load/ir.tcl \
	  > $(FULL_LOAD_DIR)/peak/ir/ir.log 2>&1 || { tail -20 $(FULL_LOAD_DIR)/peak/ir/ir.log; exit 1; }
	grep '^Net \|^Total power\|^Worstcase IR drop\|^Percentage drop' $(FULL_LOAD_DIR)/peak/ir/ir.log

# ============================================================================
# Self-test of the conversion
# ============================================================================
# A copy of the peak SAIF without the clk net must be refused, so a count
# that misses nets can't give a figure.
full-load: full-load-workload full-load-peak
	sed '/^ *(clk (/d' $(FULL_LOAD_DIR)/peak/activity.saif > $(FULL_LOAD_DIR)/peak/damaged.saif
	! cmp -s $(FULL_LOAD_DIR)/peak/activity.saif $(FULL_LOAD_DIR)/peak/damaged.saif
	! python3 tests/full_load/saif_activity.py $(FULL_LOAD_DIR)/peak/damaged.saif \
	  --window $(FULL_LOAD_DIR)/peak/activity.saif.window --netlist $(FULL_LOAD_NETLIST) --def $(FULL_LOAD_DEF) \
	  --out $(FULL_LOAD_DIR)/peak/damaged
	@echo "full-load: workload and peak runs pass, power in $(FULL_LOAD_DIR)/*/breakdown.txt, damaged SAIF refused"
