# ----------------------------------------------------------------------------
# flow.mk
# Synthesis and layout targets from netlist to GDS
# ----------------------------------------------------------------------------

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_ROOT)/tools/tools.mk

# ============================================================================
# Design and revision
# ============================================================================
DESIGN        = cassowary_agg
REVISION     ?= base
BUILD_DIR     = $(FLOW_ROOT)/build/$(REVISION)

# An ECO revision (base-eco1, strip-eco1) starts from the routed database of
# its released revision, with settings of its own (eco/eco.mk).
ECO_REVISIONS     = base-eco1 strip-eco1
RELEASED_REVISION = $(patsubst %-trial,%,$(REVISION:%-eco1=%))

# The speed grade's revision (135-strip) is laid out from RTL, with its own
# sources, constraints and netlist (grade/grade.mk).
GRADE_REVISIONS = 135-strip
GRADE_DIR       = $(FLOW_ROOT)/build/135

# The low-power revision (lp-strip) is laid out from RTL as well, with its
# own sources and netlist and the release's constraints (lp/lp.mk).
LP_REVISIONS = lp-strip
LP_DIR       = $(FLOW_ROOT)/build/lp

# The low-power revision with spare cells (lp-spare) adds an area patch to
# the low-power sources and places spare cells in its floorplan (lp/spare.mk).
SPARE_REVISIONS = lp-spare
SPARE_DIR       = $(FLOW_ROOT)/build/spare

# A trial metal-only change on the spares of lp-spare's routed layout
# (lp-spare-trial) starts from that layout, as an ECO revision does, with
# sources of its own (lp/trial.mk).
TRIAL_REVISIONS = lp-spare-trial
TRIAL_DIR       = $(FLOW_ROOT)/build/trial

RELEASE_RTL_FILE_LIST = $(FLOW_ROOT)/rtl/files.f
RELEASE_RTL_FILES     = $(addprefix $(FLOW_ROOT)/,$(shell sed -e 's,//.*,,; s,#.*,,' $(RELEASE_RTL_FILE_LIST)))

RTL_FILE_LIST = $(RELEASE_RTL_FILE_LIST)
RTL_FILES     = $(RELEASE_RTL_FILES)
FUNC_SDC      = $(FLOW_ROOT)/constraints/$(DESIGN)_func.sdc
SHIFT_SDC     = $(FLOW_ROOT)/constraints/$(DESIGN)_shift.sdc
SYNTH_DIR     = $(FLOW_ROOT)/build/base/synth
LAYOUT_CONFIG = $(FLOW_ROOT)/flow/$(if $(filter $(REVISION),$(ECO_REVISIONS)),eco1_config.mk,config.mk)

ifneq ($(filter $(REVISION),$(GRADE_REVISIONS)),)
RTL_FILE_LIST = $(GRADE_DIR)/source/rtl/files.f
RTL_FILES     = $(GRADE_DIR)/stamps/source.sha
FUNC_SDC      = $(GRADE_DIR)/constraints/$(DESIGN)_func.sdc
SHIFT_SDC     = $(GRADE_DIR)/constraints/$(DESIGN)_shift.sdc
SYNTH_DIR     = $(GRADE_DIR)/synth
LAYOUT_CONFIG = $(FLOW_ROOT)/flow/config_135.mk
endif

ifneq ($(filter $(REVISION),$(LP_REVISIONS)),)
RTL_FILE_LIST = $(LP_DIR)/source/rtl/files.f
RTL_FILES     = $(LP_DIR)/stamps/source.sha
SYNTH_DIR     = $(LP_DIR)/synth
LAYOUT_CONFIG = $(FLOW_ROOT)/flow/config_lp.mk
endif

ifneq ($(filter $(REVISION),$(SPARE_REVISIONS)),)
RTL_FILE_LIST = $(SPARE_DIR)/source/rtl/files.f
RTL_FILES     = $(SPARE_DIR)/stamps/source.sha
SYNTH_DIR     = $(SPARE_DIR)/synth
LAYOUT_CONFIG = $(FLOW_ROOT)/flow/config_spare.mk
endif

ifneq ($(filter $(REVISION),$(TRIAL_REVISIONS)),)
RTL_FILE_LIST = $(TRIAL_DIR)/source/rtl/files.f
RTL_FILES     = $(TRIAL_DIR)/stamps/source.sha
SYNTH_DIR     = $(TRIAL_DIR)/synth
LAYOUT_CONFIG = $(FLOW_ROOT)/flow/trial_config.mk
endif

NETLIST = $(SYNTH_DIR)/$(DESIGN).v

LAYOUT_DIR      = $(BUILD_DIR)/results/ihp-sg13g2/$(DESIGN)/$(REVISION)
LAYOUT_OBJECTS  = $(BUILD_DIR)/objects/ihp-sg13g2/$(DESIGN)/$(REVISION)
FLOORPLAN_HOOKS = $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl tracks.tcl fastroute.tcl \
                  scan_insert.tcl pins.tcl macros.tcl keepouts.tcl pdn.tcl mouth_vias.tcl write_def.tcl)
# Every revision's global placement has density limits and guides of its
# own (place_keepouts.tcl).
PLACE_HOOKS     = $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl netlist_procs.tcl legalize.tcl place_checks.tcl \
                  place_keepouts.tcl place_keepouts_end.tcl corner_rc.tcl)
# The spare cells are placed in the floorplan, and the top of the clock
# tree is resized after it is built.
ifneq ($(filter $(REVISION),$(SPARE_REVISIONS)),)
FLOORPLAN_HOOKS += $(FLOW_ROOT)/flow/spares.tcl
CTS_EXTRA_HOOKS  = $(FLOW_ROOT)/flow/post_cts_spare.tcl
endif
LAYOUT_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(LAYOUT_CONFIG) FLOW_VARIANT=$(REVISION) \
                  WORK_HOME=$(BUILD_DIR) $(LAYOUT_FLOW_ARGS)

EQUIV_DIR       = $(BUILD_DIR)/equivalence

.PHONY: synth floorplan place cts grt route final gds pictures check-floorplan timing \
        timing-final early-signoff equivalence views power-layout power-window clock-arrival \
        area-breakdown path-classes spare-detour

# ============================================================================
# Stage stamps
# ============================================================================
# Each stage depends on a stamp that holds the checksums of its inputs. The
# stamp is rewritten only when they differ, so a stage runs again when the
# content of an input changes, not its date.
STAMP_DIR = $(LAYOUT_OBJECTS)/stamps

define stamp_inputs
	@mkdir -p $(dir $@)
	@new=$@.$$$$$$$$; { sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Layout stages
# ============================================================================
# The stages run without the flow's own synthesis: the netlist and the
# constraints are handed over as its first results. Every stage keeps its
# database, so a run goes on from the first stage whose inputs changed.
CTS_HOOKS    = $(addprefix $(FLOW_ROOT)/flow/,cts.tcl reset_tree.tcl post_cts.tcl netlist_procs.tcl corner_rc.tcl \
                 sram_clock.tcl sram_hold.tcl)
GRT_HOOKS    = $(addprefix $(FLOW_ROOT)/flow/,fastroute.tcl route_layers.tcl global_route.tcl global_route_checks.tcl corner_rc.tcl \
                 netlist_procs.tcl sram_clock.tcl sram_hold.tcl)

$(STAMP_DIR)/synth.sha: $(RTL_FILE_LIST) $(RTL_FILES) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call stamp_inputs)

$(NETLIST): $(STAMP_DIR)/synth.sha
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "cells,\|met with\|missed" $(SYNTH_DIR)/synth.log || true

ifeq ($(RELEASED_REVISION),$(REVISION))

$(STAMP_DIR)/1_synth.sha: $(NETLIST) $(FUNC_SDC) FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/1_synth.odb: $(STAMP_DIR)/1_synth.sha
	mkdir -p $(LAYOUT_DIR)
	cp $(NETLIST) $(LAYOUT_DIR)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_DIR)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth

$(STAMP_DIR)/2_floorplan.sha: $(LAYOUT_DIR)/1_synth.odb $(LAYOUT_CONFIG) $(FLOORPLAN_HOOKS) $(LAYOUT_TOOL_SETTINGS) FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan.sha
	$(LAYOUT_MAKE) do-floorplan

# The strip revision keeps the base revision's scan chain order.
BASE_SCAN_CHAINS         = $(FLOW_ROOT)/build/base/results/ihp-sg13g2/$(DESIGN)/base/scan_chains.txt
SCAN_ORDER_INPUT_strip   = $(BASE_SCAN_CHAINS)

$(BASE_SCAN_CHAINS):
	$(MAKE) --no-print-directory place REVISION=base

$(STAMP_DIR)/3_place.sha: $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_CONFIG) $(PLACE_HOOKS) \
                          $(SCAN_ORDER_INPUT_$(REVISION)) FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/3_place.odb: $(STAMP_DIR)/3_place.sha
	$(LAYOUT_MAKE) do-place

$(STAMP_DIR)/4_cts.sha: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_CONFIG) $(CTS_HOOKS) $(CTS_EXTRA_HOOKS) $(FUNC_SDC) FORCE
	$(call stamp_inputs,"$(LAYOUT_CTS_ARGS)")

$(LAYOUT_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts.sha
	$(LAYOUT_MAKE) do-cts

$(STAMP_DIR)/5_1_grt.sha: $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_CONFIG) $(GRT_HOOKS) FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/5_1_grt.odb: $(STAMP_DIR)/5_1_grt.sha
	$(LAYOUT_MAKE) do-5_1_grt

$(STAMP_DIR)/5_route.sha: $(LAYOUT_DIR)/5_1_grt.odb $(LAYOUT_CONFIG) FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/5_route.odb: $(STAMP_DIR)/5_route.sha
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

endif

$(STAMP_DIR)/6_final.sha: $(LAYOUT_DIR)/5_route.odb $(LAYOUT_CONFIG) FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/6_final.odb: $(STAMP_DIR)/6_final.sha
	$(LAYOUT_MAKE) do-finish

$(STAMP_DIR)/6_final_gds.sha: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_CONFIG) FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/6_final.gds: $(STAMP_DIR)/6_final_gds.sha
	$(LAYOUT_MAKE) do-gds

synth:     $(NETLIST)
floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place:     $(LAYOUT_DIR)/3_place.odb
cts:       $(LAYOUT_DIR)/4_cts.odb
grt:       $(LAYOUT_DIR)/5_1_grt.odb
route:     $(LAYOUT_DIR)/5_route.odb
final:     $(LAYOUT_DIR)/6_final.odb
gds:       $(LAYOUT_DIR)/6_final.gds

# ============================================================================
# Flow settings
# ============================================================================
# The pictures, checks and reports read the flow's own settings, written out
# as Tcl by the flow's make files, and the layouts as DEF or database.
SETTINGS = $(LAYOUT_OBJECTS)/settings.tcl

$(SETTINGS): $(LAYOUT_CONFIG) $(FLOW_ROOT)/flow/settings.mk
	$(LAYOUT_MAKE) -f $(FLOW_ROOT)/flow/settings.mk settings > /dev/null

# ============================================================================
# Pictures
# ============================================================================
# The routed layout and the global-route congestion map, drawn from DEF.
PICTURE_DIR = $(BUILD_DIR)/pictures

$(PICTURE_DIR)/layout.png: $(LAYOUT_DIR)/6_final.odb $(SETTINGS) $(FLOW_ROOT)/flow/pictures.tcl
	mkdir -p $(PICTURE_DIR)
	FLOW_SETTINGS=$(SETTINGS) PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE_KIND=layout PICTURE_FILE=$@ \
	    $(PICTURE_RUN) > $(PICTURE_DIR)/layout.log 2>&1 || { tail -n 5 $(PICTURE_DIR)/layout.log; exit 1; }

$(PICTURE_DIR)/congestion.png: $(LAYOUT_DIR)/5_1_grt.odb $(SETTINGS) $(FLOW_ROOT)/flow/pictures.tcl \
                               $(FLOW_ROOT)/flow/route_layers.tcl
	mkdir -p $(PICTURE_DIR)
	FLOW_SETTINGS=$(SETTINGS) PICTURE_DEF=$(LAYOUT_DIR)/5_1_grt.def PICTURE_KIND=congestion PICTURE_FILE=$@ \
	    $(PICTURE_RUN) > $(PICTURE_DIR)/congestion.log 2>&1 || { tail -n 5 $(PICTURE_DIR)/congestion.log; exit 1; }

pictures: $(PICTURE_DIR)/layout.png $(if $(filter $(REVISION),$(ECO_REVISIONS) $(TRIAL_REVISIONS)),,$(PICTURE_DIR)/congestion.png)

# The spare islands over the placement.
.PHONY: spare-picture
$(PICTURE_DIR)/spares.png: $(LAYOUT_DIR)/3_place.odb $(SETTINGS) $(FLOW_ROOT)/flow/pictures.tcl
	mkdir -p $(PICTURE_DIR)
	FLOW_SETTINGS=$(SETTINGS) PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE_KIND=spares PICTURE_FILE=$@ \
	    $(PICTURE_RUN) > $(PICTURE_DIR)/spares.log 2>&1 || { tail -n 5 $(PICTURE_DIR)/spares.log; exit 1; }

spare-picture: $(PICTURE_DIR)/spares.png

# ============================================================================
# Checks
# ============================================================================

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

# Routed timing on the extracted parasitics, at both corners.
timing-final: $(LAYOUT_DIR)/6_final.odb $(SETTINGS)
	for corner in slow fast; do \
	    FLOW_SETTINGS=$(SETTINGS) TIMING_CORNER=$$corner TIMING_DB=$(LAYOUT_DIR)/6_final.odb \
	    TIMING_SPEF=$(LAYOUT_DIR)/6_final.spef \
	    $(LAYOUT_SCRIPT) $(FLOW_ROOT)/flow/report_timing.tcl > $(BUILD_DIR)/reports/timing_final_$$corner.rpt 2>&1 || exit 1; \
	    grep -A1 "^corner\|^wns\|^tns" $(BUILD_DIR)/reports/timing_final_$$corner.rpt; \
	done

# Each revision's sign-off configuration and variant.
SIGNOFF_CONFIG_OF  = signoff/$(DESIGN)$(if $(filter $(1),$(GRADE_REVISIONS)),_135,$(if $(filter $(1),$(LP_REVISIONS)),_lp,$(if $(filter $(1),$(SPARE_REVISIONS)),_lp_spare,$(if $(filter $(1),$(ECO_REVISIONS)),_eco1)))).toml
SIGNOFF_VARIANT_OF = $(patsubst %-eco1,%,$(patsubst lp-%,%,$(patsubst 135-%,%,$(1))))

early-signoff: $(LAYOUT_DIR)/3_place.odb
	cd $(FLOW_ROOT) && signoff run $(call SIGNOFF_CONFIG_OF,$(REVISION)) -D variant=$(call SIGNOFF_VARIANT_OF,$(REVISION)) \
	    --early $(LAYOUT_DIR)/3_place.def --out build/signoff/early-$(REVISION)

# The placed netlist against the RTL.
EQUIV_NETLIST = $(LAYOUT_DIR)/3_place.v

define EQUIV_STEPS
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_REFERENCE)
	$(EQUIV_CANDIDATE)
	$(EQUIV_JOB)
	$(EQUIV_RUN)
endef

equivalence: $(LAYOUT_DIR)/3_place.odb
	$(EQUIV_STEPS)

# Largest distance from a logic cell to the nearest spare of each type, and
# the spare islands, on the placed layout.
.PHONY: spare-distance
spare-distance: $(LAYOUT_DIR)/3_place.odb
	mkdir -p $(BUILD_DIR)/reports
	SPARE_DB=$(LAYOUT_DIR)/3_place.odb $(LAYOUT_SCRIPT) $(FLOW_ROOT)/scripts/spare_distance.tcl \
	    > $(BUILD_DIR)/reports/spare_distance.rpt 2>&1; status=$$?; \
	grep -E "^(island|largest|type|logic|FAIL)" $(BUILD_DIR)/reports/spare_distance.rpt; exit $$status

# ============================================================================
# Hand-off views
# ============================================================================
include $(FLOW_ROOT)/flow/views.mk

# ============================================================================
# ECO revisions, the speed grade and the low-power revision
# ============================================================================
include $(FLOW_ROOT)/eco/eco.mk
include $(FLOW_ROOT)/grade/grade.mk
include $(FLOW_ROOT)/lp/lp.mk
include $(FLOW_ROOT)/lp/spare.mk
include $(FLOW_ROOT)/lp/trial.mk

# ============================================================================
# Power of a layout stage
# ============================================================================
# Power of a stage on the layout tool's timer at the typical corner, with the
# tool's default activity or with an activity file (POWER_ACTIVITY).
POWER_STAGE       ?= 6_final
POWER_ACTIVITY    ?=
POWER_PARASITICS_3_place = placement
POWER_PARASITICS_4_cts   = placement
POWER_PARASITICS_5_1_grt = global_routing

power-layout: $(LAYOUT_DIR)/$(POWER_STAGE).odb $(VIEW_SETTINGS)
	mkdir -p $(BUILD_DIR)/reports
	FLOW_SETTINGS=$(VIEW_SETTINGS) POWER_DB=$(LAYOUT_DIR)/$(POWER_STAGE).odb \
	    POWER_SDC=$(LAYOUT_DIR)/$(POWER_STAGE).sdc POWER_TYPICAL_SDC=$(BUILD_DIR)/reports/power_$(POWER_STAGE)$(POWER_TAG).sdc \
	    POWER_SPEF=$(if $(filter 6_final,$(POWER_STAGE)),$(LAYOUT_DIR)/6_final.spef) \
	    POWER_PARASITICS=$(POWER_PARASITICS_$(POWER_STAGE)) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    $(LAYOUT_SCRIPT) $(FLOW_ROOT)/flow/report_power.tcl > $(BUILD_DIR)/reports/power_$(POWER_STAGE)$(POWER_TAG).rpt 2>&1
	grep -A12 "^activity" $(BUILD_DIR)/reports/power_$(POWER_STAGE)$(POWER_TAG).rpt

# The sign-off command's power check over the workload's sustained-traffic
# window, with the level's own settings otherwise (signoff/power_window.toml).
POWER_WINDOW_CORES ?= 3

power-window:
	cd $(FLOW_ROOT) && signoff run signoff/power_window.toml \
	    -D config=$(basename $(notdir $(call SIGNOFF_CONFIG_OF,$(REVISION)))) \
	    -D variant=$(call SIGNOFF_VARIANT_OF,$(REVISION)) --only power -j $(POWER_WINDOW_CORES) \
	    --out build/analysis/window-$(REVISION)

# ============================================================================
# Clock arrival of a layout stage
# ============================================================================
# The mean arrival of each clock at its registers, at the slow and fast
# corners on the layout tool's timer, from the tree's stage on.
ARRIVAL_STAGE ?= 5_1_grt

clock-arrival: $(LAYOUT_DIR)/$(ARRIVAL_STAGE).odb $(SETTINGS)
	for corner in slow fast; do \
	    FLOW_SETTINGS=$(SETTINGS) ARRIVAL_CORNER=$$corner ARRIVAL_DB=$(LAYOUT_DIR)/$(ARRIVAL_STAGE).odb \
	    ARRIVAL_SDC=$(LAYOUT_DIR)/$(ARRIVAL_STAGE).sdc ARRIVAL_CORNER_SDC=$(BUILD_DIR)/reports/arrival_$(ARRIVAL_STAGE)_$$corner.sdc \
	    ARRIVAL_SPEF=$(if $(filter 6_final,$(ARRIVAL_STAGE)),$(LAYOUT_DIR)/6_final.spef) \
	    ARRIVAL_PARASITICS=$(if $(filter 5_1_grt,$(ARRIVAL_STAGE)),global_routing,placement) \
	    $(LAYOUT_SCRIPT) $(FLOW_ROOT)/flow/report_clock_arrival.tcl > $(BUILD_DIR)/reports/arrival_$(ARRIVAL_STAGE)_$$corner.rpt 2>&1 \
	        || { tail -n 5 $(BUILD_DIR)/reports/arrival_$(ARRIVAL_STAGE)_$$corner.rpt; exit 1; }; \
	    grep "^arrival" $(BUILD_DIR)/reports/arrival_$(ARRIVAL_STAGE)_$$corner.rpt; \
	done

# ============================================================================
# Area by unit and class
# ============================================================================
# The cell area of the netlist as it enters placement, by unit and by cell
# class, with the setup slack of each unit's cells after placement at the
# slow corner.
AREA_DIR = $(BUILD_DIR)/reports/area

area-breakdown: $(LAYOUT_DIR)/3_place.odb $(SETTINGS)
	mkdir -p $(AREA_DIR)
	FLOW_SETTINGS=$(SETTINGS) DUMP_DB=$(LAYOUT_DIR)/2_floorplan.odb DUMP_TIMING=0 DUMP_FILE=$(AREA_DIR)/floorplan.txt \
	    $(LAYOUT_SCRIPT) $(FLOW_ROOT)/scripts/area/netlist_dump.tcl > $(AREA_DIR)/floorplan.log 2>&1 \
	    || { tail -n 5 $(AREA_DIR)/floorplan.log; exit 1; }
	FLOW_SETTINGS=$(SETTINGS) DUMP_DB=$(LAYOUT_DIR)/3_place.odb DUMP_TIMING=1 DUMP_FILE=$(AREA_DIR)/place.txt \
	    $(LAYOUT_SCRIPT) $(FLOW_ROOT)/scripts/area/netlist_dump.tcl > $(AREA_DIR)/place.log 2>&1 \
	    || { tail -n 5 $(AREA_DIR)/place.log; exit 1; }
	python3 $(FLOW_ROOT)/scripts/area/area_breakdown.py $(AREA_DIR)/floorplan.txt $(AREA_DIR)/place.txt \
	    | tee $(AREA_DIR)/breakdown.txt

# The worst setup path of each path class at the slow corner, after
# placement or on the routed layout's parasitics (PATH_STAGE=6_final).
PATH_STAGE ?= 3_place

path-classes: $(LAYOUT_DIR)/$(PATH_STAGE).odb $(SETTINGS)
	mkdir -p $(AREA_DIR)
	FLOW_SETTINGS=$(SETTINGS) TIMING_DB=$(LAYOUT_DIR)/$(PATH_STAGE).odb \
	    TIMING_SPEF=$(if $(filter 6_final,$(PATH_STAGE)),$(LAYOUT_DIR)/6_final.spef) TIMING_CORNER=slow \
	    $(LAYOUT_SCRIPT) $(FLOW_ROOT)/scripts/area/path_classes.tcl > $(AREA_DIR)/path_classes_$(PATH_STAGE).log 2>&1 \
	    || { tail -n 5 $(AREA_DIR)/path_classes_$(PATH_STAGE).log; exit 1; }
	grep "^class" $(AREA_DIR)/path_classes_$(PATH_STAGE).log | tee $(AREA_DIR)/path_classes_$(PATH_STAGE).txt

# The delay of a detour through two spare gates of one island, built in
# memory on the routed layout at the slow corner. Without DETOUR_LOAD (a load
# pin) and the island's DETOUR_AND, DETOUR_OR and DETOUR_HIGH (its high tie's
# net), the detour starts at the flip-flop-driven input of the gate
# farthest from its nearest spare AND gate, outside the bank channels, and
# takes that island's gates (scripts/spare_detour.tcl).
DETOUR_LOAD ?=
DETOUR_AND  ?=
DETOUR_OR   ?=
DETOUR_HIGH ?=

spare-detour: $(LAYOUT_DIR)/6_final.odb $(SETTINGS)
	mkdir -p $(AREA_DIR)
	FLOW_SETTINGS=$(SETTINGS) TIMING_CORNER=slow TIMING_DB=$(LAYOUT_DIR)/6_final.odb \
	    DETOUR_LOAD=$(DETOUR_LOAD) DETOUR_AND=$(DETOUR_AND) DETOUR_OR=$(DETOUR_OR) DETOUR_HIGH=$(DETOUR_HIGH) \
	    $(LAYOUT_SCRIPT) $(FLOW_ROOT)/scripts/spare_detour.tcl > $(AREA_DIR)/spare_detour.log 2>&1 \
	    || { tail -n 5 $(AREA_DIR)/spare_detour.log; exit 1; }
	grep "^detour" $(AREA_DIR)/spare_detour.log
