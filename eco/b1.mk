# ============================================================================
# b1.mk : revision B1, metal-only respin of A0
# ============================================================================
# Included at the end of the Makefile, whose RTL and layout variables it reads

include tools/b1.mk

B1          := $(OUT)/b1
# The B1 RTL is the same for both outlines, and its design file names it
# under build/b1
B1_RTL_ROOT := build/b1
B1_RTL_DIR  := $(B1_RTL_ROOT)/rtl
B1_RTL       = $(patsubst $(RTL_DIR)/%,$(B1_RTL_DIR)/%,$(RTL))
B1_NETLIST  := $(B1)/synth/jiuhua_rx.v
B1_WORK     := $(B1)/orfs
B1_RESULTS  := $(B1_WORK)/results/ihp-sg13g2/jiuhua_rx/b1

B1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(PROJECT_DIR)/$(B1_WORK) \
  FLOW_VARIANT=b1 \
  PROJECT_DIR=$(PROJECT_DIR) \
  NETLIST=$(PROJECT_DIR)/$(NETLIST) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS)

.PHONY: b1-rtl b1-synth b1-eco b1-gds b1-check b1-equiv b1-frozen b1-signoff b1-views b1-check-views

# ============================================================================
# RTL
# ============================================================================
b1-rtl: $(B1_RTL_ROOT)/rtl.done

$(B1_RTL_ROOT)/rtl.done: $(RTL) eco/b1_rtl.patch
	rm -rf $(B1_RTL_DIR)
	mkdir -p $(B1_RTL_ROOT)
	cp -r $(RTL_DIR) $(B1_RTL_DIR)
	cd $(B1_RTL_ROOT) && patch -p1 --no-backup-if-mismatch < $(PROJECT_DIR)/eco/b1_rtl.patch
	touch $@

# Reference netlist of the B1 RTL for the sign-off equivalence
b1-synth: $(B1_NETLIST)

$(B1_NETLIST): $(B1_RTL_ROOT)/rtl.done constraints/func.sdc tools/synth.tcl
	mkdir -p $(B1)/synth
	$(SYNTH_CMD) $(B1)/synth constraints/func.sdc $(B1_RTL) > $(B1)/synth/synth.log 2>&1

# ============================================================================
# ECO on the routed A0
# ============================================================================
b1-eco: $(B1_RESULTS)/6_final.def

$(B1_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb eco/b1.tcl
	mkdir -p $(B1_RESULTS)
	A0_DB=$(RESULTS)/6_final.odb B1_DB=$@ $(PNR_EXE) -exit -no_init eco/b1.tcl > $(B1)/eco.log 2>&1
	cp $(RESULTS)/6_final.sdc $(B1_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(B1_RESULTS)/6_final.sdc

$(B1_RESULTS)/6_final.def: $(B1_RESULTS)/6_1_fill.odb
	$(B1_ORFS) do-6_report

$(B1_RESULTS)/6_final.v: $(B1_RESULTS)/6_final.def ;

b1-gds: $(B1_RESULTS)/6_final.gds

$(B1_RESULTS)/6_final.gds: $(B1_RESULTS)/6_final.def
	$(B1_ORFS) do-gds

# ============================================================================
# Checks
# ============================================================================
b1-check: $(B1_RESULTS)/6_final.gds $(RESULTS)/6_final.gds
	python3 scripts/eco_check.py \
	  --a0-def $(RESULTS)/6_final.def --b1-def $(B1_RESULTS)/6_final.def \
	  --a0-gds $(RESULTS)/6_final.gds --b1-gds $(B1_RESULTS)/6_final.gds

b1-equiv: $(B1_RESULTS)/6_final.def $(B1_NETLIST)
	$(B1_EQUIV_CMD) $(B1)/equiv $(B1_RESULTS)/6_final.odb $(B1)/synth $(B1_RTL)

B1_SIGNOFF = signoff run signoff/$(LEVEL)_b1.toml -D a0=$(RESULTS) -D b1=$(B1_RESULTS) -D b1_synth=$(B1_NETLIST)

b1-frozen: $(B1_RESULTS)/6_final.gds $(B1_NETLIST)
	$(B1_SIGNOFF) --only lock,design,frozen --out $(OUT)/signoff/b1_frozen

b1-signoff: $(B1_RESULTS)/6_final.gds $(B1_NETLIST) b1-check
	$(B1_SIGNOFF) --out $(OUT)/signoff/b1

# ============================================================================
# Hand-off views
# ============================================================================
B1_VIEWS_DIR   ?= $(OUT)/views/b1
B1_SIGNOFF_DIR ?= $(OUT)/signoff/b1

b1-views: $(B1_RESULTS)/6_final.gds
	$(call write_views,$(B1_RESULTS),$(B1_VIEWS_DIR),$(B1_SIGNOFF_DIR))

b1-check-views:
	$(call check_views,$(B1_VIEWS_DIR),$(B1_SIGNOFF_DIR))
