# ----------------------------------------------------------------------------
# trial.mk
# Trial metal-only change on the spare cells of lp-spare
# ----------------------------------------------------------------------------

# Included from flow.mk. The trial revision lp-spare-trial is lp-spare's
# routed layout with one register bit of a trial RTL patch made from spare
# cells by a change of the metal and via layers alone. It is not released.

TRIAL_SOURCE  = $(TRIAL_DIR)/source
TRIAL_SYNTH   = $(TRIAL_DIR)/synth
TRIAL_PATCHES = $(SPARE_PATCHES) $(FLOW_ROOT)/lp/spare_trial.patch
TRIAL_EDIT    = $(FLOW_ROOT)/lp/spare_trial_edit.txt

.PHONY: trial-source trial-synth equivalence-trial

# ============================================================================
# Sources and synthesis
# ============================================================================
TRIAL_STAMP_DIR = $(TRIAL_DIR)/stamps

$(TRIAL_STAMP_DIR)/source.sha: $(ECO_SOURCES) $(TRIAL_PATCHES) FORCE
	$(call stamp_inputs)

$(TRIAL_SOURCE)/design.json: $(TRIAL_STAMP_DIR)/source.sha
	$(call patched_sources,$(TRIAL_SOURCE),$(TRIAL_PATCHES),build/trial/source)
	sed -i -e 's,"flow/config.mk","flow/trial_config.mk",' $@

$(TRIAL_SOURCE)/rtl/files.f: $(TRIAL_SOURCE)/design.json

trial-source: $(TRIAL_SOURCE)/design.json

$(TRIAL_STAMP_DIR)/synth.sha: $(TRIAL_SOURCE)/design.json $(TRIAL_STAMP_DIR)/source.sha $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call stamp_inputs)

$(TRIAL_SYNTH)/$(DESIGN).v: RTL_FILE_LIST = $(TRIAL_SOURCE)/rtl/files.f
$(TRIAL_SYNTH)/$(DESIGN).v: SYNTH_DIR = $(TRIAL_SYNTH)
$(TRIAL_SYNTH)/$(DESIGN).v: $(TRIAL_STAMP_DIR)/synth.sha
	mkdir -p $(TRIAL_SYNTH)
	$(SYNTH_RUN) > $(TRIAL_SYNTH)/synth.log 2>&1 || { tail -n 20 $(TRIAL_SYNTH)/synth.log; exit 1; }

trial-synth: $(TRIAL_SYNTH)/$(DESIGN).v

# ============================================================================
# Layout
# ============================================================================
# The edit reconnects spare cells of lp-spare's routed layout and routes the
# touched nets again. No cell is added, removed or moved, and the filler
# cells stay, so the base layers are lp-spare's.
SPARE_LAYOUT_DIR = $(FLOW_ROOT)/build/lp-spare/results/ihp-sg13g2/$(DESIGN)/lp-spare

ifneq ($(filter $(REVISION),$(TRIAL_REVISIONS)),)

$(SPARE_LAYOUT_DIR)/6_final.odb:
	$(MAKE) --no-print-directory final REVISION=lp-spare

$(STAMP_DIR)/5_2_route.sha: $(SPARE_LAYOUT_DIR)/6_final.odb $(TRIAL_EDIT) $(LAYOUT_CONFIG) \
                            $(FLOW_ROOT)/flow/spare_eco.tcl $(FLOW_ROOT)/flow/route_layers.tcl \
                            $(FLOW_ROOT)/flow/fastroute.tcl FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/5_2_route.odb: $(STAMP_DIR)/5_2_route.sha
	mkdir -p $(LAYOUT_DIR) $(BUILD_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(REVISION)
	cp $(SPARE_LAYOUT_DIR)/6_final.sdc $(LAYOUT_DIR)/5_1_grt.sdc
	cp $(SPARE_LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_2_eco > /dev/null \
	    || { tail -n 20 $(BUILD_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(REVISION)/5_2_eco.log; exit 1; }
	grep "^eco:" $(BUILD_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(REVISION)/5_2_eco.log

$(STAMP_DIR)/5_route.sha: $(LAYOUT_DIR)/5_2_route.odb FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/5_route.odb: $(STAMP_DIR)/5_route.sha
	$(LAYOUT_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

endif

# ============================================================================
# Equivalence
# ============================================================================
# The routed netlist against the trial RTL. The used spare flip-flop keeps
# its instance name in the layout, and the checker pairs it with the RTL
# register by itself, as it pairs registers that synthesis renamed.
TRIAL_LAYOUT_DIR = $(FLOW_ROOT)/build/lp-spare-trial/results/ihp-sg13g2/$(DESIGN)/lp-spare-trial

equivalence-trial: RTL_FILE_LIST = $(TRIAL_SOURCE)/rtl/files.f
equivalence-trial: SYNTH_DIR     = $(TRIAL_SYNTH)
equivalence-trial: EQUIV_DIR     = $(FLOW_ROOT)/build/lp-spare-trial/equivalence
equivalence-trial: EQUIV_NETLIST = $(TRIAL_LAYOUT_DIR)/6_final.v
equivalence-trial: $(TRIAL_SYNTH)/$(DESIGN).v
	[ -f $(EQUIV_NETLIST) ] || { echo "missing $(EQUIV_NETLIST), made by 'make gds REVISION=lp-spare-trial'"; exit 1; }
	$(EQUIV_STEPS)
