# ----------------------------------------------------------------------------
# config_spare.mk
# Layout settings of the low-power revision with spare cells
# ----------------------------------------------------------------------------

# The revision lp-spare keeps every layout setting of lp-strip, places its
# own netlist and adds the spare cells to the floorplan.
include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

# ============================================================================
# Netlist
# ============================================================================
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/spare/synth/$(DESIGN_NAME).v

# ============================================================================
# Floorplan
# ============================================================================
FLOORPLAN_CORE_HEIGHT_lp-spare = $(FLOORPLAN_CORE_HEIGHT_strip)
FLOORPLAN_UTILIZATION_lp-spare = $(FLOORPLAN_UTILIZATION_strip)

# The spare islands are placed and fixed after the power grid, ahead of the
# floorplan's DEF, so that the floorplan check counts them.
export POST_PDN_TCL = $(FLOW_DIR)/spares.tcl

# ============================================================================
# Spare cells
# ============================================================================
# Islands of spare cells stand on a grid over the spine, the bottom band and
# the queue notches (spares.tcl). The columns are a third of the spine apart
# and the rows 220 um, so no cell of the spine or the band lies more than
# about 200 um from an island. Islands are two rows high and stay 40 um
# from every channel mouth.
export SPARE_ISLAND_PITCH    = 214.77 220
export SPARE_ISLAND_ROWS     = 2
export SPARE_MOUTH_CLEARANCE = 40

# ============================================================================
# Placement
# ============================================================================
# With the area patch and the islands the global route ran 3 tracks over
# the adjusted capacity beside descriptor queue B's inner corner and in the
# west die margin. The inner corners' keep-outs hold 30% in place of 40%
# (run R41, the best of eleven attempts).
export CORNER_KEEPOUT = 40 30

# The revision keeps placing the page-link table where global placement puts
# it. With lp-strip's guide its global route ran 4 tracks over (run R47).
export PAGE_TABLE_GUIDE =

# ============================================================================
# Clock tree
# ============================================================================
# With lp-strip's tree settings the mean clk_core arrival came 0.2 ns later
# than lp-strip's (2.252 against 2.075 ns at global route, slow corner): the
# tree builder drove its upper levels' long wires with a sg13g2_buf_4 and
# buffers in place of lp-strip's inverter pairs. The cells of the top five
# levels take the strongest buffer or inverter, and the port buffer of
# lp-strip stays (run R41). With the repairs of run R47 the tree came later
# again, and the top eight levels are resized.
export POST_CTS_TCL     = $(FLOW_DIR)/post_cts_spare.tcl
export CLOCK_TOP_LEVELS = 8
export CLOCK_ROOT_DELAY = clk_core sg13g2_buf_16

# ============================================================================
# Repair
# ============================================================================
# A metal-only change needs the revision's setup slack floor at sign-off,
# about 1.1 ns at the slow corner. The repairs at global route estimate the
# wires with the sign-off command's corner scaling (corner_rc.tcl) and keep
# 1.2 ns of setup slack where they can, so that no weak cell is left driving
# a long net on a path below the floor. Placement and the tree keep the
# platform's values, with which the tree's arrival stays within its goals
# (run R47).
export CORNER_RC_SCALE    = slow 1.12 fast 0.88
export CORNER_RC_STAGES   = grt
export SETUP_SLACK_MARGIN = 1.2
