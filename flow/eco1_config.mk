# ----------------------------------------------------------------------------
# eco1_config.mk
# Layout settings of the ECO 1 revisions
# ----------------------------------------------------------------------------

# An ECO revision (base-eco1, strip-eco1) is its released revision's routed
# database with the netlist edit of ECO 1. It keeps every setting of the
# release and adds only those of the edit.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

RELEASED_VARIANT = $(FLOW_VARIANT:%-eco1=%)
RELEASED_RESULTS = $(PROJECT_DIR)/build/$(RELEASED_VARIANT)/results/$(PLATFORM)/$(DESIGN_NAME)/$(RELEASED_VARIANT)

# ============================================================================
# Released revision
# ============================================================================
export FLOORPLAN_CORE_HEIGHT = $(FLOORPLAN_CORE_HEIGHT_$(RELEASED_VARIANT))
export FLOORPLAN_UTILIZATION = $(FLOORPLAN_UTILIZATION_$(RELEASED_VARIANT))
export ECO_START_DB          = $(RELEASED_RESULTS)/6_final.odb
export ECO_START_SDC         = $(RELEASED_RESULTS)/6_final.sdc

# ============================================================================
# Edit
# ============================================================================
export ECO_EDIT   = $(PROJECT_DIR)/build/eco1/edit/edit.txt
export ECO_REPORT = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)/eco.rpt

# Rounds of antenna repair and detailed routing after the first detailed
# route of the touched nets.
export ECO_ANTENNA_ROUNDS = 3

# Setup margin of the timing repair on the new logic, which is timed on
# placement estimates before it is routed.
export ECO_SETUP_MARGIN = 0.1
