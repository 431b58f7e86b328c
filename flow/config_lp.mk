# ----------------------------------------------------------------------------
# config_lp.mk
# Layout settings of the low-power revision
# ----------------------------------------------------------------------------

# The low-power revision lp-strip places its own netlist in the strip
# outline at 115 MHz. It keeps every setting of the release that no power or
# timing report of the revision calls to change, and the changes stand
# below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Netlist
# ============================================================================
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lp/synth/$(DESIGN_NAME).v

# ============================================================================
# Floorplan
# ============================================================================
# The strip's outline and its starting utilization.
FLOORPLAN_CORE_HEIGHT_lp-strip = $(FLOORPLAN_CORE_HEIGHT_strip)
FLOORPLAN_UTILIZATION_lp-strip = $(FLOORPLAN_UTILIZATION_strip)

# ============================================================================
# Clock tree
# ============================================================================
# The release clocks each SRAM behind its registers, and hold repair then
# put about 1,100 delay cells on the SRAM inputs. The revision keeps the
# tree's own SRAM clock arrival, which leads the registers, and the SRAM
# clock script only reports it (specification, section 13).
export SRAM_CLOCK_RULE = lead

# With the release's tree options the tree builder drove the long wires of
# its upper levels with sg13g2_buf_8 and weaker cells, and the mean clk_core
# arrival came up to 0.3 ns later than strip-eco1's (run R47). Every level of
# the tree takes the strongest buffer or inverter after the tree is built,
# and the clock port gets no buffer, which puts the arrival within 0.1 ns of
# strip-eco1's at each corner.
export POST_CTS_TCL     = $(FLOW_DIR)/post_cts_spare.tcl
export CLOCK_TOP_LEVELS = 12
export CLOCK_ROOT_DELAY =


# ============================================================================
# Placement
# ============================================================================
# The global route ran one track over at the TopMetal1 strap columns in the
# band's part of the spine, where the page-link table's wires climbed out of
# the band (run R47). The table is held at the die's centre line during
# global placement, as in the base.
export PAGE_TABLE_GUIDE = $(PAGE_TABLE_GUIDE_base)
