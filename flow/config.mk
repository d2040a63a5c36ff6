# ============================================================================
# config.mk : layout settings of jiuhua_rx
# ============================================================================
# PROJECT_DIR and NETLIST come from the Makefile.

export DESIGN_NAME     = jiuhua_rx
export DESIGN_NICKNAME = jiuhua_rx
export PLATFORM        = ihp-sg13g2
export FLOW_VARIANT    = base

export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_DIR            = $(PROJECT_DIR)/flow

# ============================================================================
# Libraries and macros
# ============================================================================
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS       = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

export CORNERS = slow fast

# ============================================================================
# Synthesis hand-off
# ============================================================================
export POST_SYNTH_TCL = $(FLOW_DIR)/keep_ties.tcl

# ============================================================================
# Floorplan
# ============================================================================
# Outline, and the plan that flow/plan.tcl derives from it, by OUTLINE:
# product (jiuhua_rx) or compact (jiuhua_rx_compact)
OUTLINE ?= product
include $(FLOW_DIR)/outline_$(OUTLINE).mk
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_vias.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT       = 100

# The placer buffers nothing itself: buffers that it adds join no region
# and are pushed out of their own unit's area
export GPL_KEEP_OVERFLOW     = 0

# Detailed placement's annealing moves a cell at most ten rows, so that no
# unit cell leaves the spare grid over its region
export DPO_MAX_DISPLACEMENT  = 10 10

# ============================================================================
# Clock tree
# ============================================================================
# Leaves take at most the Liberty fanout of 8. An inv_8 drives eight flops
# and 500 um of wire within the clock edge limit, so the span does not split
# clusters, and the trunk's cell distance is left to the tree builder.
export PRE_CTS_TCL            = $(FLOW_DIR)/gate_places.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 1000
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
# The delay line's read selects and OR trees cross the decoder court on
# single-drive cells. Repair sizes a path only below this margin, and those
# paths met with 0.36 ns to spare.
export SETUP_SLACK_MARGIN     = 0.8
# Sign-off's extraction read 20 to 30 ps less hold at the input ports than
# the flow's estimates at a 0.1 ns margin
export HOLD_SLACK_MARGIN      = 0.15

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_port_buffers.tcl

# ============================================================================
# Finishing
# ============================================================================
# Decap cells wherever they fit, and plain fill in the narrower gaps. Placed
# after routing, they left no DRC marker (decap trial on release 1.0).
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
