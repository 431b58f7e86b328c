# ----------------------------------------------------------------------------
# config_135.mk
# Layout settings of the 135 MHz speed grade
# ----------------------------------------------------------------------------

# The grade's revision 135-strip places its own netlist in the strip outline.
# It keeps every setting of the release that no report of the grade calls to
# change, and the changes stand below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Netlist and constraints
# ============================================================================
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/135/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(PROJECT_DIR)/build/135/constraints/$(DESIGN_NAME)_func.sdc

# ============================================================================
# Floorplan
# ============================================================================
# The strip's outline and its starting utilization.
FLOORPLAN_CORE_HEIGHT_135-strip = $(FLOORPLAN_CORE_HEIGHT_strip)
FLOORPLAN_UTILIZATION_135-strip = $(FLOORPLAN_UTILIZATION_strip)

# ============================================================================
# Placement
# ============================================================================
# The global route ran over beside descriptor queue B's inner corner, at the
# queue's pins, and the inner corners' keep-outs hold 30% in place of 40%,
# as in lp-spare (run R47).
export CORNER_KEEPOUT = 40 30

# ============================================================================
# Clock tree
# ============================================================================
# A bank read leaves 0.34 ns for wire, setup and skew at the slow corner, less
# than the read data register's setup alone. The tree clocks the SRAMs ahead
# of their registers, and the SRAM clock script keeps that lead and reports
# it (specification, section 12).
export SRAM_CLOCK_RULE = lead
# The grade's tree keeps the release's arrival without the resized top
# levels.
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ============================================================================
# Global route
# ============================================================================
# 5 % of the grade's clk_core period.
export ROUTE_SLACK_LIMIT = -0.37

# Detailed routing took up to 0.05 ns from a link input path that global
# route left at zero slack, so the repairs after the tree and at global route
# aim 0.1 ns above it. They estimate the wires with the sign-off command's
# corner scaling (corner_rc.tcl), which took 0.1 ns from the grade's worst
# path at sign-off (run R47).
export SETUP_SLACK_MARGIN = 0.1
export CORNER_RC_SCALE    = slow 1.12 fast 0.88
