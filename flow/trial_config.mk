# ----------------------------------------------------------------------------
# trial_config.mk
# Layout settings of the trial metal-only change
# ----------------------------------------------------------------------------

# The trial revision lp-spare-trial is lp-spare's routed database with a
# metal-only edit of its spare cells. It keeps every setting of lp-spare.
include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk

SPARE_RESULTS = $(PROJECT_DIR)/build/lp-spare/results/$(PLATFORM)/$(DESIGN_NAME)/lp-spare

# ============================================================================
# Edit
# ============================================================================
export ECO_START_DB  = $(SPARE_RESULTS)/6_final.odb
export ECO_START_SDC = $(SPARE_RESULTS)/6_final.sdc
export ECO_EDIT      = $(PROJECT_DIR)/lp/spare_trial_edit.txt
export ECO_REPORT    = $(WORK_HOME)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)/eco.rpt

# The paths through the spare gates are reported after the edit.
export ECO_TIMED_PINS = $(shell sed -n -e 's/^\# timed: //p' $(ECO_EDIT))
