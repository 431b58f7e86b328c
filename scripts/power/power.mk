# ----------------------------------------------------------------------------
# power.mk
# Power breakdown of a routed revision
# ----------------------------------------------------------------------------

.PHONY: power-analysis

# ============================================================================
# Inputs
# ============================================================================
# POWER_WHOLE and POWER_WINDOW name the output folders of the sign-off
# command's power check over the whole workload run and over the
# sustained-traffic window. Without POWER_WINDOW the tables hold the whole
# run alone. The window bounds must be those of the window run.
POWER_WHOLE       ?=
POWER_WINDOW      ?=
POWER_WINDOW_FROM ?= 42580
POWER_WINDOW_TO   ?= 209891
POWER_RUN         ?=

POWER_DIR         = $(BUILD_DIR)/power_analysis
POWER_SOURCE_strip-eco1 = build/eco1/source
POWER_SOURCE_lp-strip   = build/lp/source
POWER_SOURCE_lp-spare   = build/spare/source
POWER_SOURCE      = $(POWER_SOURCE_$(REVISION))
POWER_BENCH       = build/eco1/source/tb/files.f
POWER_SPEF       ?= $(LAYOUT_DIR)/6_final.spef
POWER_LIBS        = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_SCRIPT      = python3 $(FLOW_ROOT)/scripts/power/power_analysis.py

# ============================================================================
# Analysis
# ============================================================================
# The layout tool writes the cells and nets of the routed database, the
# registers are grouped and traced to their clocks, and the bench's workload
# runs on the revision's RTL with a monitor of the registers bound into it.
power-analysis:
	@test -n "$(POWER_SOURCE)" || { echo "power-analysis: no sources known for revision $(REVISION)"; exit 1; }
	@test -n "$(POWER_WHOLE)" || { echo "power-analysis: POWER_WHOLE must name the sign-off folder of the whole run"; exit 1; }
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)/layout $(POWER_DIR)/monitor
	POWER_LIBS="$(POWER_LIBS)" POWER_DB=$(LAYOUT_DIR)/6_final.odb POWER_SPEF=$(POWER_SPEF) \
	    POWER_FACTS=$(POWER_DIR)/layout $(LAYOUT_SCRIPT) $(FLOW_ROOT)/scripts/power/layout_facts.tcl \
	    > $(POWER_DIR)/layout/facts.log 2>&1 || { tail -n 5 $(POWER_DIR)/layout/facts.log; exit 1; }
	grep "^power facts" $(POWER_DIR)/layout/facts.log
	$(POWER_SCRIPT) registers --facts $(POWER_DIR)/layout --out $(POWER_DIR)
	cd $(FLOW_ROOT) && $(POWER_SCRIPT) monitor --registers $(POWER_DIR)/registers.tsv \
	    --rtl $(POWER_SOURCE)/rtl/files.f --bench $(POWER_BENCH) \
	    --window-from $(POWER_WINDOW_FROM) --window-to $(POWER_WINDOW_TO) --out $(POWER_DIR)/monitor
	cd $(FLOW_ROOT) && $(POWER_MONITOR_SIM) > $(POWER_DIR)/monitor/sim.log 2>&1 || \
	    { grep -v "warning" $(POWER_DIR)/monitor/sim.log | tail -n 10; exit 1; }
	grep -E "^FIGURE|BENCH" $(POWER_DIR)/monitor/sim.log
	cd $(FLOW_ROOT) && $(POWER_SCRIPT) tables --revision $(REVISION) --run "$(POWER_RUN)" \
	    --facts $(POWER_DIR)/layout --parasitics "$(POWER_SPEF)" --library $(word 1,$(POWER_LIBS)) \
	    --registers $(POWER_DIR)/registers.tsv --flops $(POWER_DIR)/flops.tsv --sim-log $(POWER_DIR)/monitor/sim.log \
	    --whole $(POWER_WHOLE) --window "$(POWER_WINDOW)" \
	    --window-from $(POWER_WINDOW_FROM) --window-to $(POWER_WINDOW_TO) --out $(POWER_DIR)
