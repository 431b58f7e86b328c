# ----------------------------------------------------------------------------
# grade.mk
# Sources and constraints of the 135 MHz speed grade
# ----------------------------------------------------------------------------

# Included from flow.mk. The grade's revision 135-strip is laid out from RTL
# in the strip outline. Its sources are the release's with the ECO 1 patches
# and then the grade's own timing patches, applied to a copy in the build
# folder. Its constraints are the release's read after the grade's period.

GRADE_SOURCE    = $(GRADE_DIR)/source
GRADE_SYNTH     = $(GRADE_DIR)/synth
GRADE_PATCHES   = $(ECO_PATCHES) $(sort $(wildcard $(FLOW_ROOT)/grade/grade135_*.patch))
GRADE_PERIOD    = $(FLOW_ROOT)/constraints/$(DESIGN)_135.sdc
GRADE_SDC_DIR   = $(GRADE_DIR)/constraints

.PHONY: grade-source grade-constraints

# ============================================================================
# Sources
# ============================================================================
GRADE_STAMP_DIR = $(GRADE_DIR)/stamps

$(GRADE_STAMP_DIR)/source.sha: $(ECO_SOURCES) $(GRADE_PATCHES) FORCE
	$(call stamp_inputs)

# The design description takes the grade's clock period and constraints.
$(GRADE_SOURCE)/design.json: $(GRADE_STAMP_DIR)/source.sha
	$(call patched_sources,$(GRADE_SOURCE),$(GRADE_PATCHES),build/135/source)
	sed -i -e 's,"period_ns": 8.695,"period_ns": 7.407,; s,"target_ns": 8.695,"target_ns": 7.407,' \
	    -e 's|"constraints/$(DESIGN)_func.sdc"|"constraints/$(DESIGN)_135.sdc", "constraints/$(DESIGN)_func.sdc"|' \
	    -e 's,"flow/config.mk","flow/config_135.mk",' $@

$(GRADE_SOURCE)/rtl/files.f: $(GRADE_SOURCE)/design.json

grade-source: $(GRADE_SOURCE)/design.json

# ============================================================================
# Constraints
# ============================================================================
# Each mode's file for the layout tools is the grade's period followed by the
# release's constraints of that mode. The sign-off command reads the two
# files in the same order.
$(GRADE_SDC_DIR)/$(DESIGN)_%.sdc: $(GRADE_PERIOD) $(FLOW_ROOT)/constraints/$(DESIGN)_%.sdc
	mkdir -p $(GRADE_SDC_DIR)
	cat $^ > $@

grade-constraints: $(GRADE_SDC_DIR)/$(DESIGN)_func.sdc $(GRADE_SDC_DIR)/$(DESIGN)_shift.sdc
