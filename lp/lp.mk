# ----------------------------------------------------------------------------
# lp.mk
# Sources of the low-power revision
# ----------------------------------------------------------------------------

# Included from flow.mk. The low-power revision lp-strip is laid out from
# RTL in the strip outline at the release's 115 MHz. Its sources are the
# release's with the ECO 1 patches and then the revision's own power
# patches, applied to a copy in the build folder. Its constraints are the
# release's.

LP_SOURCE  = $(LP_DIR)/source
LP_SYNTH   = $(LP_DIR)/synth
LP_PATCHES = $(ECO_PATCHES) $(sort $(wildcard $(FLOW_ROOT)/lp/lp_*.patch))

.PHONY: lp-source

# ============================================================================
# Sources
# ============================================================================
LP_STAMP_DIR = $(LP_DIR)/stamps

$(LP_STAMP_DIR)/source.sha: $(ECO_SOURCES) $(LP_PATCHES) FORCE
	$(call stamp_inputs)

# The design description names the revision's layout settings.
$(LP_SOURCE)/design.json: $(LP_STAMP_DIR)/source.sha
	$(call patched_sources,$(LP_SOURCE),$(LP_PATCHES),build/lp/source)
	sed -i -e 's,"flow/config.mk","flow/config_lp.mk",' $@

$(LP_SOURCE)/rtl/files.f: $(LP_SOURCE)/design.json

lp-source: $(LP_SOURCE)/design.json

# ============================================================================
# Against ECO 1
# ============================================================================
# The revision's placed netlist, proven equal to its own RTL by the step
# equivalence, against the RTL of ECO 1, with the clock gates taken as the
# enables of their registers.
LP_EQUIV_NETLIST = $(FLOW_ROOT)/build/lp-strip/results/ihp-sg13g2/$(DESIGN)/lp-strip/3_place.v

.PHONY: equivalence-lp-eco1

equivalence-lp-eco1: RTL_FILE_LIST     = $(ECO_SOURCE)/rtl/files.f
equivalence-lp-eco1: SYNTH_DIR         = $(ECO_SYNTH)
equivalence-lp-eco1: EQUIV_NETLIST     = $(LP_EQUIV_NETLIST)
equivalence-lp-eco1: EQUIV_DIR         = $(LP_DIR)/equivalence_eco1
equivalence-lp-eco1: EQUIV_JOB_OPTIONS = "clock_gates: as_enables"
equivalence-lp-eco1: $(ECO_SOURCE)/design.json $(ECO_SYNTH)/$(DESIGN).v
	[ -f $(LP_EQUIV_NETLIST) ] || { echo "missing $(LP_EQUIV_NETLIST), made by 'make place REVISION=lp-strip'"; exit 1; }
	$(EQUIV_STEPS)
