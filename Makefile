# ============================================================================
# Makefile : synthesis, layout and sign-off of jiuhua_rx
# ============================================================================

include tools/tools.mk

export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

PROJECT_DIR := $(CURDIR)

# ============================================================================
# Outline
# ============================================================================
# The product outline (jiuhua_rx, 5.64 mm2) and the compact derivative
# (jiuhua_rx_compact, 4.42 mm2) share the RTL, constraints, synthesis and
# flow scripts. OUTLINE selects the floorplan settings (flow/outline_*.mk),
# the sign-off configurations and the build folder. The product builds
# under build/ as it always has; the compact outline under build/compact/.
OUTLINE ?= product
export OUTLINE
ifeq ($(OUTLINE),product)
  LEVEL := jiuhua_rx
  OUT   := build
  RUNS_PREFIX :=
else ifeq ($(OUTLINE),compact)
  LEVEL := jiuhua_rx_compact
  OUT   := build/compact
  RUNS_PREFIX := compact_
else
  $(error OUTLINE must be product or compact, not $(OUTLINE))
endif

BUILD       ?= $(OUT)/flow
THREADS     ?= 4
STA         ?= sta
RTL_DIR     ?= rtl
RTL         ?= $(RTL_DIR)/jiuhua_pkg.sv $(filter-out %/jiuhua_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

NETLIST     := $(BUILD)/synth/jiuhua_rx.v
WORK        := $(BUILD)/orfs
RESULTS     := $(WORK)/results/ihp-sg13g2/jiuhua_rx/base
stage_def    = RESULTS=$(RESULTS) STAGE=$(1) $(PNR_EXE) -exit -no_init flow/write_def.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(PROJECT_DIR)/$(WORK) \
  PROJECT_DIR=$(PROJECT_DIR) \
  NETLIST=$(PROJECT_DIR)/$(NETLIST) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) \
  -o $(PROJECT_DIR)/$(RESULTS)/1_2_yosys.v \
  -o $(PROJECT_DIR)/$(RESULTS)/1_2_yosys.sdc

.PHONY: ci synth floorplan place global-place cts global-route route final gds views check-views views-record \
        picture ci-flow flow-checks ci-checks-faults check-floorplan check-spares equiv early signoff release release-outline power-sources clean-flow \
        bench-four-state b1-bench-four-state unit drc-extra b1-drc-extra decap

# ============================================================================
# Synthesis
# ============================================================================
synth: $(NETLIST)

$(NETLIST): $(RTL) constraints/func.sdc tools/synth.tcl
	mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) $(BUILD)/synth constraints/func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*

# ============================================================================
# Layout stages
# ============================================================================
# A stage is redone when its own scripts change, and with it every later one.
FLOORPLAN_TCL = flow/config.mk flow/outline_$(OUTLINE).mk flow/modes.tcl flow/keep_ties.tcl flow/tracks.tcl flow/plan.tcl \
                flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/pdn_vias.tcl
PLACE_TCL     = flow/pins.tcl flow/global_place.tcl
REPAIR_TCL    = flow/place_repair.tcl flow/spares.tcl flow/scan_stitch.tcl
CTS_TCL       = flow/gate_places.tcl flow/cts.tcl flow/spare_gaps.tcl flow/port_buffers.tcl flow/port_restore.tcl
ROUTE_TCL     = flow/route.tcl flow/grt_port_buffers.tcl flow/port_restore.tcl

floorplan:    $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place:        $(RESULTS)/3_place.odb
cts:          $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route:        $(RESULTS)/5_route.odb
final:        $(RESULTS)/6_final.odb
gds:          $(RESULTS)/6_final.gds

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(FLOORPLAN_TCL)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	$(ORFS) floorplan
	$(call stage_def,2_floorplan)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(PLACE_TCL)
	rm -f $(RESULTS)/[3-6]_*
	$(ORFS) $(PROJECT_DIR)/$@
	$(call stage_def,3_3_place_gp)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(REPAIR_TCL)
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.* $(RESULTS)/[4-6]_*
	$(ORFS) place
	$(call stage_def,3_place)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_TCL)
	rm -f $(RESULTS)/[4-6]_*
	$(ORFS) cts
	$(call stage_def,4_cts)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_TCL)
	rm -f $(RESULTS)/[5-6]_*
	$(ORFS) $(PROJECT_DIR)/$@
	$(call stage_def,5_1_grt)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) route
	$(call stage_def,5_route)

$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/5_route.odb
	$(ORFS) finish

# Chip feed points of the grid for the sign-off configuration
power-sources: $(RESULTS)/2_floorplan.odb
	DB=$(RESULTS)/2_floorplan.odb OUT=signoff/$(LEVEL).power.toml \
	  $(PNR_EXE) -exit -no_init flow/power_sources.tcl

# ============================================================================
# Decoupling capacitance
# ============================================================================
# Decap cells of the final layout per unit region, from the floorplan's
# regions, which placement releases
decap: $(RESULTS)/6_final.def
	mkdir -p $(OUT)/decap
	python3 scripts/decap_cap.py --output $(OUT)/decap/decap_cells.json
	python3 scripts/decap_table.py --def $(RESULTS)/6_final.def --regions $(RESULTS)/2_floorplan.def \
	  --cells $(OUT)/decap/decap_cells.json --run "the final layout of commit $(LAYOUT_COMMIT)" --output runs/$(RUNS_PREFIX)decap.rst

# ============================================================================
# Hand-off views
# ============================================================================
VIEWS_DIR     ?= $(OUT)/views/a0
SIGNOFF_DIR   ?= $(OUT)/signoff/a0
VIEW_SESSIONS  = func shift slow typ fast
SIGNOFF_SPEFS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Views of the routed layout $(1) into the folder $(2), one session each, on
# the parasitics of the sign-off run in $(3), by the script $(4) if given
define write_views
	@for spef in $(SIGNOFF_SPEFS); do \
	  test -s $(3)/parasitics/$$spef.spef || { echo "views: no sign-off SPEF $(3)/parasitics/$$spef.spef." \
	    "Run the sign-off command (at least --only parasitics) into $(3), or name another run folder."; exit 1; }; \
	done
	rm -rf $(2) $(2).work
	mkdir -p $(2) $(2).work
	for view in $(VIEW_SESSIONS); do \
	  RESULTS=$(1) VIEW=$$view VIEWS=$(2) VIEWS_WORK=$(2).work SIGNOFF_DIR=$(3) PROJECT_DIR=$(PROJECT_DIR) \
	    $(PNR_EXE) -exit -no_init $(or $(4),flow/views.tcl) > $(2).work/$$view.log 2>&1 \
	    || { tail -20 $(2).work/$$view.log; exit 1; }; \
	done
	cp $(1)/6_final.odb $(2)/jiuhua_rx.odb
	cp $(1)/6_final.def $(2)/jiuhua_rx.def
	cp $(1)/6_final.gds $(2)/jiuhua_rx.gds
endef

views: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	$(call write_views,$(RESULTS),$(VIEWS_DIR),$(SIGNOFF_DIR))

# Integrator's checks of the views in $(1) against the sign-off run in $(2),
# each also run on damaged copies
define check_views
	python3 scripts/check_views.py --views $(1) --work $(1).work --signoff $(2) --floorplan flow/pins.tcl \
	  --layer-map $(PLATFORM_DIR)/sg13g2.map --sta $(STA) --threads $(THREADS) --selftest --results $(1).work/check.json
endef

check-views:
	$(call check_views,$(VIEWS_DIR),$(SIGNOFF_DIR))

# A0 views by the script of release 1.0 (commit $(UNSCALED_COMMIT)), which
# extracted the layout itself. The check must fail on them, and the record
# takes its earlier figures from that run.
UNSCALED_COMMIT ?= 99e8f17
UNSCALED_DIR    ?= $(OUT)/views/a0_unscaled

.PHONY: views-unscaled

views-unscaled: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	mkdir -p $(dir $(UNSCALED_DIR))
	git show $(UNSCALED_COMMIT):flow/views.tcl > $(UNSCALED_DIR).tcl
	$(call write_views,$(RESULTS),$(UNSCALED_DIR),$(SIGNOFF_DIR),$(UNSCALED_DIR).tcl)
	! $(call check_views,$(UNSCALED_DIR),$(SIGNOFF_DIR))
	test -s $(UNSCALED_DIR).work/check.json

# Record of both revisions' views, generated from the checks' results
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
VIEWS_RELEASE ?= 1.2

views-record:
	python3 scripts/views_record.py --a0 $(VIEWS_DIR) --b1 $(B1_VIEWS_DIR) --unscaled $(UNSCALED_DIR) \
	  --unscaled-commit $(UNSCALED_COMMIT) --commit $(LAYOUT_COMMIT) --release $(VIEWS_RELEASE) --out runs/$(RUNS_PREFIX)views.rst

picture: $(RESULTS)/6_final.def
	python3 flow/pictures.py placement $(RESULTS)/6_final.def runs/$(RUNS_PREFIX)placement.png
	python3 flow/pictures.py clock $(RESULTS)/6_final.def runs/$(RUNS_PREFIX)clock_tree.png

# ============================================================================
# Checks
# ============================================================================
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_NETLIST=$(NETLIST) CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=$(OUTLINE) CHECK_SELFTEST=1 \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl

# Spares after the clock tree, where the flow places its last clusters
# (flow/spare_gaps.tcl), or on another stage with SPARES_STAGE=6_final. On
# the placed layout of release 1.6 (3_place) one equalizer cell that the
# last placement step moved out of its region lay 44.3 um from the nearest
# spare inverter; its cluster comes after the clock tree.
SPARES_STAGE ?= 4_cts

check-spares: $(RESULTS)/$(SPARES_STAGE).odb
	CHECK_DB=$(RESULTS)/$(SPARES_STAGE).odb CHECK_NETLIST=$(NETLIST) CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=$(OUTLINE) CHECK_SPARES=1 \
	  $(PNR_EXE) -exit -no_init scripts/check_floorplan.tcl

equiv: $(RESULTS)/3_place.odb
	$(EQUIV_CMD) $(BUILD)/equiv $(RESULTS) $(BUILD)/synth $(RTL)

flow-checks: $(RESULTS)/3_place.odb
	DB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc $(PNR_EXE) -exit -no_init flow/ci_checks.tcl
	DB=$(RESULTS)/3_place.odb SDC=constraints/shift.sdc $(PNR_EXE) -exit -no_init flow/ci_checks.tcl

# The same checks on copies of both modes' SDC, each with one fault: every
# faulty copy must fail for its own fault, and the unchanged ones pass
ci-checks-faults: $(RESULTS)/3_place.odb
	PNR_EXE=$(PNR_EXE) scripts/ci_checks_faults.sh $(RESULTS)/3_place.odb $(OUT)/ci_checks

early: $(RESULTS)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.def --out $(OUT)/signoff/early

ci-flow: place flow-checks check-floorplan check-spares equiv early

# Every unit testbench
unit:
	scripts/unit.sh

# Every testbench run in the four-state simulator, on the RTL of each revision
bench-four-state:
	$(BENCH_FOUR_STATE) A0 $(RTL_DIR) $(OUT)/tb/four_state/a0

b1-bench-four-state: b1-rtl
	$(BENCH_FOUR_STATE) B1 $(B1_RTL_DIR) $(OUT)/tb/four_state/b1

# Both revisions with the project's own checks of each layout. A failed
# verdict of A0 still lets B1 run, and fails the target at the end.
SIGNOFF_FLAGS ?=

signoff: final gds scan-flush xcheck check-floorplan check-clock check-gates bench-four-state b1-bench-four-state \
         b1-gds b1-check b1-synth b1-equiv
	$(MAKE) --no-print-directory check-spares SPARES_STAGE=6_final
	$(MAKE) --no-print-directory scan-flush xcheck FINAL_NETLIST=$(B1_RESULTS)/6_final.v CHECKS_DIR=$(OUT)/checks/b1
	status=0; \
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --out $(OUT)/signoff/a0 || status=1; \
	$(B1_SIGNOFF) $(SIGNOFF_FLAGS) --out $(OUT)/signoff/b1 || status=1; \
	exit $$status

# The kit's extra DRC rules, which the sign-off command leaves out at a release
# of this size, in a run of the DRC group alone from a copy of the
# configuration (about two and a half hours a revision at two cores); run it
# with the machine to itself, DRC_EXTRA_JOBS cores
DRC_EXTRA_JOBS ?= 2
define drc_extra
	mkdir -p $(OUT)/extra_drc
	sed 's/^extra_rules = false/extra_rules = true/' signoff/jiuhua_rx.common.toml > $(OUT)/extra_drc/common.toml
	grep -q '^extra_rules = true' $(OUT)/extra_drc/common.toml
	sed 's|signoff/jiuhua_rx.common.toml|$(OUT)/extra_drc/common.toml|' $(1) > $(OUT)/extra_drc/$(notdir $(1))
	signoff run $(OUT)/extra_drc/$(notdir $(1)) $(2) --only drc -j $(DRC_EXTRA_JOBS) --out $(3)
endef

drc-extra: gds
	$(call drc_extra,signoff/$(LEVEL).toml,,$(OUT)/signoff/a0_extra_drc)

b1-drc-extra: b1-gds
	$(call drc_extra,signoff/$(LEVEL)_b1.toml,-D a0=$(RESULTS) -D b1=$(B1_RESULTS) -D b1_synth=$(B1_NETLIST),$(OUT)/signoff/b1_extra_drc)

# The release bars of both revisions of each outline, after a whole
# sign-off of each, with the hand-off views and their checks, the decap
# table and the worst paths for the records. Two clean checkouts can share
# the work: make release RELEASE_OUTLINES=product in one, compact in the
# other.
RELEASE_OUTLINES ?= product compact

release:
	status=0; \
	for outline in $(RELEASE_OUTLINES); do \
	  $(MAKE) --no-print-directory release-outline OUTLINE=$$outline || status=1; \
	done; \
	exit $$status

release-outline: signoff
	$(MAKE) --no-print-directory views check-views b1-views b1-check-views decap
	$(MAKE) --no-print-directory paths PATHS_RUN=$(OUT)/signoff/a0 PATHS_DIR=$(OUT)/checks/paths/a0
	$(MAKE) --no-print-directory paths PATHS_RUN=$(OUT)/signoff/b1 PATHS_DIR=$(OUT)/checks/paths/b1 \
	  FINAL_NETLIST=$(B1_RESULTS)/6_final.v
	status=0; \
	signoff run signoff/$(LEVEL).toml --release --out $(OUT)/signoff/a0_release || status=1; \
	$(B1_SIGNOFF) --release --out $(OUT)/signoff/b1_release || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)/synth $(WORK)

# ============================================================================
# Own checks of the final netlist, and revision B1
# ============================================================================
include scripts/checks.mk
include tests/full_load/full_load.mk
include tests/gating/gating.mk
include eco/b1.mk
