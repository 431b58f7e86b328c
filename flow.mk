# ----------------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement targets
# ----------------------------------------------------------------------------

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_ROOT)/tools/tools.mk

# ============================================================================
# Design and revision
# ============================================================================
DESIGN        = cassowary_agg
REVISION     ?= base
BUILD_DIR     = $(FLOW_ROOT)/build/$(REVISION)

RTL_FILE_LIST = $(FLOW_ROOT)/rtl/files.f
RTL_FILES     = $(addprefix $(FLOW_ROOT)/,$(shell sed -e 's,//.*,,; s,#.*,,' $(RTL_FILE_LIST)))
FUNC_SDC      = $(FLOW_ROOT)/constraints/$(DESIGN)_func.sdc

SYNTH_DIR     = $(FLOW_ROOT)/build/base/synth
NETLIST       = $(SYNTH_DIR)/$(DESIGN).v

LAYOUT_CONFIG   = $(FLOW_ROOT)/flow/config.mk
LAYOUT_DIR      = $(BUILD_DIR)/results/ihp-sg13g2/$(DESIGN)/$(REVISION)
LAYOUT_OBJECTS  = $(BUILD_DIR)/objects/ihp-sg13g2/$(DESIGN)/$(REVISION)
FLOORPLAN_HOOKS = $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl tracks.tcl fastroute.tcl \
                  scan_insert.tcl pins.tcl macros.tcl keepouts.tcl pdn.tcl write_def.tcl)
PLACE_HOOKS     = $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl legalize.tcl place_checks.tcl)
LAYOUT_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(LAYOUT_CONFIG) FLOW_VARIANT=$(REVISION) \
                  WORK_HOME=$(BUILD_DIR) $(LAYOUT_FLOW_ARGS)

EQUIV_DIR       = $(BUILD_DIR)/equivalence

.PHONY: synth floorplan place check-floorplan timing early-signoff equivalence

# ============================================================================
# Synthesis
# ============================================================================
synth: $(NETLIST)

$(NETLIST): $(RTL_FILE_LIST) $(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "cells,\|met with\|missed" $(SYNTH_DIR)/synth.log || true

# ============================================================================
# Layout stages
# ============================================================================
# The stages run without the flow's own synthesis: the netlist and the
# constraints are handed over as its first results, and each stage is run
# only when its inputs change.
$(LAYOUT_DIR)/1_synth.odb: $(NETLIST) $(FUNC_SDC)
	mkdir -p $(LAYOUT_DIR)
	cp $(NETLIST) $(LAYOUT_DIR)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_DIR)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth

floorplan: $(LAYOUT_DIR)/2_floorplan.odb

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/1_synth.odb $(LAYOUT_CONFIG) $(FLOORPLAN_HOOKS)
	$(LAYOUT_MAKE) do-floorplan

place: $(LAYOUT_DIR)/3_place.odb

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_floorplan.odb $(PLACE_HOOKS)
	$(LAYOUT_MAKE) do-place

# ============================================================================
# Checks
# ============================================================================
# The checks and reports read the flow's own settings, written out as Tcl by
# the flow's make files, and the layouts as DEF or database.
SETTINGS = $(LAYOUT_OBJECTS)/settings.tcl

$(SETTINGS): $(LAYOUT_CONFIG) $(FLOW_ROOT)/flow/settings.mk
	$(LAYOUT_MAKE) -f $(FLOW_ROOT)/flow/settings.mk settings > /dev/null

CHECK_RUN = $(LAYOUT_SCRIPT) $(FLOW_ROOT)/scripts/check_floorplan.tcl > $(LAYOUT_OBJECTS)/check_$$CHECK_STAGE.log 2>&1; \
            status=$$?; grep -E "^(pass|FAIL|note|PASSED|FAILED)" $(LAYOUT_OBJECTS)/check_$$CHECK_STAGE.log; \
            [ $$status -eq 0 ] || tail -n 3 $(LAYOUT_OBJECTS)/check_$$CHECK_STAGE.log; exit $$status

check-floorplan: $(LAYOUT_DIR)/3_place.odb $(SETTINGS)
	export CHECK_VARS=$(SETTINGS) CHECK_STAGE=floorplan \
	    CHECK_DEF=$(LAYOUT_DIR)/2_floorplan.def; $(CHECK_RUN)
	export CHECK_VARS=$(SETTINGS) CHECK_STAGE=placed \
	    CHECK_DEF=$(LAYOUT_DIR)/3_place.def; $(CHECK_RUN)

# Placed timing at the slow corner, and hold at the fast one.
timing: $(LAYOUT_DIR)/3_place.odb $(SETTINGS)
	for corner in slow fast; do \
	    FLOW_SETTINGS=$(SETTINGS) TIMING_CORNER=$$corner TIMING_DB=$(LAYOUT_DIR)/3_place.odb \
	    $(LAYOUT_SCRIPT) $(FLOW_ROOT)/flow/report_timing.tcl > $(BUILD_DIR)/reports/timing_$$corner.rpt 2>&1 || exit 1; \
	    grep -A1 "^corner\|^wns\|^tns" $(BUILD_DIR)/reports/timing_$$corner.rpt; \
	done

early-signoff: $(LAYOUT_DIR)/3_place.odb
	signoff run $(FLOW_ROOT)/signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/3_place.def

# The placed netlist against the RTL.
EQUIV_NETLIST = $(LAYOUT_DIR)/3_place.v

equivalence: $(LAYOUT_DIR)/3_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_REFERENCE)
	$(EQUIV_CANDIDATE)
	$(EQUIV_JOB)
	$(EQUIV_RUN)
