# ----------------------------------------------------------------------------
# spare.mk
# Sources of the low-power revision with spare cells
# ----------------------------------------------------------------------------

# Included from flow.mk. The revision lp-spare is the low-power revision with
# spare cells for metal-only changes. Its sources are the low-power sources
# with the area patch applied after the power patch, in a copy in the build
# folder. Its constraints are the release's.

SPARE_SOURCE  = $(SPARE_DIR)/source
SPARE_SYNTH   = $(SPARE_DIR)/synth
SPARE_PATCHES = $(LP_PATCHES) $(FLOW_ROOT)/lp/spare_area.patch

.PHONY: spare-source

# ============================================================================
# Sources
# ============================================================================
SPARE_STAMP_DIR = $(SPARE_DIR)/stamps

$(SPARE_STAMP_DIR)/source.sha: $(ECO_SOURCES) $(SPARE_PATCHES) FORCE
	$(call stamp_inputs)

# The design description names the revision's layout settings.
$(SPARE_SOURCE)/design.json: $(SPARE_STAMP_DIR)/source.sha
	$(call patched_sources,$(SPARE_SOURCE),$(SPARE_PATCHES),build/spare/source)
	sed -i -e 's,"flow/config.mk","flow/config_spare.mk",' $@

$(SPARE_SOURCE)/rtl/files.f: $(SPARE_SOURCE)/design.json

spare-source: $(SPARE_SOURCE)/design.json

# ============================================================================
# Function
# ============================================================================
.PHONY: function-spare bench-spare

function-spare: $(SPARE_SOURCE)/design.json
	signoff run signoff/$(DESIGN)_lp_spare.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-spare

bench-spare: $(SPARE_SOURCE)/design.json
	signoff run signoff/$(DESIGN)_lp_spare.toml --only lock,design,bench --out build/signoff/bench-spare

# ============================================================================
# Against ECO 1
# ============================================================================
# The revision's synthesized netlist against the RTL of ECO 1, with the clock
# gates taken as the enables of their registers. The held data of the power
# patch (queue write index and data, lane skid entries) differs from ECO 1 in
# cycles that carry no data, at the queue's write pins while the port is off.
# The checker compares macro pins in every cycle, so the reference is ECO 1's
# RTL with these two loads as the power patch made them, and the simulation
# checks of lp/spare_checks.sv cover them.
SPARE_HELD_SOURCE   = $(SPARE_DIR)/held/source
SPARE_HELD_PATCHES  = $(ECO_PATCHES) $(FLOW_ROOT)/lp/spare_held_reference.patch
SPARE_EQUIV_NETLIST = $(SPARE_SYNTH)/$(DESIGN).v

$(SPARE_DIR)/held/stamps/source.sha: $(ECO_SOURCES) $(SPARE_HELD_PATCHES) FORCE
	$(call stamp_inputs)

$(SPARE_HELD_SOURCE)/design.json: $(SPARE_DIR)/held/stamps/source.sha
	$(call patched_sources,$(SPARE_HELD_SOURCE),$(SPARE_HELD_PATCHES),build/spare/held/source)

.PHONY: equivalence-spare-eco1

equivalence-spare-eco1: RTL_FILE_LIST     = $(SPARE_HELD_SOURCE)/rtl/files.f
equivalence-spare-eco1: SYNTH_DIR         = $(ECO_SYNTH)
equivalence-spare-eco1: EQUIV_NETLIST     = $(SPARE_EQUIV_NETLIST)
equivalence-spare-eco1: EQUIV_DIR         = $(SPARE_DIR)/equivalence_eco1
equivalence-spare-eco1: EQUIV_JOB_OPTIONS = $(EQUIV_JOB_OPTIONS_SPARE_ECO1)
equivalence-spare-eco1: $(SPARE_HELD_SOURCE)/design.json $(ECO_SYNTH)/$(DESIGN).v
	[ -f $(SPARE_EQUIV_NETLIST) ] || { echo "missing $(SPARE_EQUIV_NETLIST), made by 'make synth REVISION=lp-spare'"; exit 1; }
	$(EQUIV_STEPS)

# ============================================================================
# Held data checks
# ============================================================================
# Every run of the locked bench, on the revision's RTL with the checks of the
# held queue write and skid data bound in, at the first clock's period.
SPARE_CHECKS_DIR    = $(SPARE_DIR)/checks
SPARE_CHECKS_RTL    = $(SPARE_SOURCE)/tb/files.f
SPARE_CHECKS_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(SPARE_SOURCE)/design.json'))['clocks'][0]['period_ns'])")
SPARE_CHECKS_TESTS  = $(shell python3 -c "import json; print(' '.join(a.lstrip('+') for a in json.load(open('$(SPARE_SOURCE)/design.json'))['bench']['plusargs']))")

.PHONY: bench-spare-checks

bench-spare-checks: $(SPARE_SOURCE)/design.json
	rm -rf $(SPARE_CHECKS_DIR)
	mkdir -p $(SPARE_CHECKS_DIR)
	printf '%s\n' "-f $(SPARE_CHECKS_RTL)" "$(FLOW_ROOT)/lp/spare_checks.sv" > $(SPARE_CHECKS_DIR)/files.f
	cd $(FLOW_ROOT) && failed=""; \
	for test in $(SPARE_CHECKS_TESTS); do \
	    log=$(SPARE_CHECKS_DIR)/$$(echo $$test | tr '=+' '_.').log; \
	    $(SPARE_CHECKS_SIM) +$$test +period_ns=$(SPARE_CHECKS_PERIOD) > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
	        failed="$$failed $$test"; echo "FAIL $$test (exit $$status)"; grep -v "warning" $$log | grep -m 4 -i -e "error" -e "fail"; \
	    else \
	        echo "PASS $$test"; \
	    fi; \
	    grep "checked" $$log | sed -e 's,^cassowary_agg_tb\.dut\.,    ,'; \
	done; \
	[ -z "$$failed" ] || { echo "held data checks failed:$$failed"; exit 1; }
