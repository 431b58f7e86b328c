# ----------------------------------------------------------------------------
# config.mk
# Layout flow settings for cassowary_agg
# ----------------------------------------------------------------------------

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ============================================================================
# Design and revision
# ============================================================================
export DESIGN_NAME   = cassowary_agg
export PLATFORM      = ihp-sg13g2
export FLOW_VARIANT ?= base
export WORK_HOME    ?= $(PROJECT_DIR)/build/$(FLOW_VARIANT)
export NUM_CORES     = 4

# ============================================================================
# Libraries
# ============================================================================
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_SRAM  = RM_IHPSG13_1P_512x64_c2_bm_bist
QUEUE_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BANK_SRAM).lef \
                              $(SRAM_DIR)/lef/$(QUEUE_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(QUEUE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(QUEUE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(BANK_SRAM)_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/$(QUEUE_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BANK_SRAM).gds \
                              $(SRAM_DIR)/gds/$(QUEUE_SRAM).gds
export CORNERS              = slow fast

# ============================================================================
# Netlist and constraints
# ============================================================================
# Every revision places the base revision's netlist.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/base/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_func.sdc
export FLOW_SDC            = $(SDC_FILE)

# ============================================================================
# Floorplan
# ============================================================================
# The core height of each revision gives its starting utilization: the cell
# area of the netlist entering global placement (scan flops in, synthesis
# buffers out) over the core area less the macros. Both heights come from the
# measured cell area, and the strip revision gives up the difference at the
# north edge.
FLOORPLAN_CORE_HEIGHT_base  = 1391.04
FLOORPLAN_CORE_HEIGHT_strip = 1292.76
FLOORPLAN_UTILIZATION_base  = 48
FLOORPLAN_UTILIZATION_strip = 55

export FLOORPLAN_CORE_HEIGHT     = $(FLOORPLAN_CORE_HEIGHT_$(FLOW_VARIANT))
export FLOORPLAN_UTILIZATION     = $(FLOORPLAN_UTILIZATION_$(FLOW_VARIANT))
export FLOORPLAN_SPINE_WIDTH     = 644
export FLOORPLAN_MARGIN          = 10.08 11.34
export FLOORPLAN_BAND_HEIGHT     = 188
export FLOORPLAN_CHANNEL_HEIGHT  = 90
export FLOORPLAN_MACRO_GAP       = 4.0
export FLOORPLAN_MACRO_HALO      = 2.0
export FLOORPLAN_CHANNEL_DENSITY = 30
# Supply via stacks stay this far from each spine edge, and further from the
# channel mouths, and out of the band's top rows under the descriptor queues
# to this depth (specification, section 8.6).
export SPINE_VIA_CLEARANCE       = 45
export MOUTH_VIA_CLEARANCE       = 125
export BAND_VIA_CLEARANCE        = 100

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export REMOVE_ABC_BUFFERS   = 1
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_insert.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = $(FLOORPLAN_MACRO_HALO) $(FLOORPLAN_MACRO_HALO)
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/write_def.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.62

# Global route runs a few tracks over the adjusted capacity at the top of
# the bottom band beside the descriptor queues' inner corners and under the
# bank columns' inner edges. Global placement holds the lowest rows of each
# queue's notch and the macros' inner corners on their pin side to a low
# density, through blockages that exist for the global placement alone
# (place_keepouts.tcl, which place_keepouts_end.tcl removes before the scan
# chains are stitched).
export NOTCH_KEEPOUT         = 20 20
export CORNER_KEEPOUT        = 40 40
# The base's global placement put the buffer manager's page-link table in
# the bottom band's west wing, whose wires then crossed the band to the spine
# (run R47). A region holds it at the die's centre line for the base's global
# placement (place_keepouts.tcl): width, and reach below and above the band's
# top, in um.
PAGE_TABLE_GUIDE_base        = 300 110 30
export PAGE_TABLE_GUIDE      = $(PAGE_TABLE_GUIDE_$(FLOW_VARIANT))
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_keepouts.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_keepouts_end.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# The strip revision keeps the scan chains of the base.
SCAN_CHAIN_ORDER_strip  = $(PROJECT_DIR)/build/base/results/$(PLATFORM)/$(DESIGN_NAME)/base/scan_chains.txt
export SCAN_CHAIN_ORDER = $(SCAN_CHAIN_ORDER_$(FLOW_VARIANT))

# ============================================================================
# Clock tree and repair
# ============================================================================
# The library limits fanout to 8, clock nets included. CTS_ARGS replaces the
# stage's own flags, so the cluster size is given there again, and the layout
# tool adds its own bound on skew.
export CTS_CLUSTER_SIZE       = 8
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -repair_clock_nets $(LAYOUT_CTS_ARGS)
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
# The tree builder drove the upper levels' long wires with weak cells, and
# the mean clk_core arrival came 0.2 ns later than the released layouts'
# (run R45). The cells of the top five levels take the strongest buffer or
# inverter (post_cts_spare.tcl).
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts_spare.tcl
export CLOCK_TOP_LEVELS       = 5
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC              = $(SDC_FILE)
# The SRAM inputs ask for long hold times at the slow corner.
export HOLD_SLACK_MARGIN      = 0.1
# Every SRAM clock pin trails its registers (post_cts.tcl, global_route.tcl).
export SRAM_CLOCK_RULE        = trail

# ============================================================================
# Global route
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_checks.tcl
# Setup slack that global route may leave for detailed routing, 5 % of the
# clk_core period.
export ROUTE_SLACK_LIMIT     = -0.43

# ============================================================================
# Detailed route and finishing
# ============================================================================
# Decap cells break the Metal1 spacing rule next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
