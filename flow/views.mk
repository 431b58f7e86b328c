# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of one revision and their read-back
# ----------------------------------------------------------------------------

# Included from flow.mk, which names the revision and its folders.

.PHONY: views all-views check-views

# At most one layout tool session runs at a time.
.NOTPARALLEL: views

VIEW_DIR    = $(BUILD_DIR)/views
VIEW_WORK   = $(LAYOUT_OBJECTS)/views
VIEW_LAYOUT = $(addprefix $(LAYOUT_DIR)/6_final.,odb def v spef gds)
VIEW_NAME   = $(VIEW_DIR)/$(DESIGN)

# ============================================================================
# Corners and modes
# ============================================================================
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   = func shift

# The kit's extraction rules hold one RC corner. Sign-off times the slow
# corner at maximum and the fast one at minimum capacitance, 12% over and
# under the typical (wire capacitance 678.8, 606.1 and 533.4 pF in R07), so
# each corner's SPEF carries that scale on the flow's extraction.
VIEW_CAP_SCALE_slow = 1.12
VIEW_CAP_SCALE_typ  = 1.00
VIEW_CAP_SCALE_fast = 0.88

view_corner = $(firstword $(subst _, ,$*))

VIEW_FILES = $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_pg.v $(VIEW_NAME)_pins.txt \
             $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib $(VIEW_NAME)_$(corner).spef) \
             $(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc)

views: $(VIEW_FILES)

# Each revision is laid out first where its results are missing or stale,
# the ECO revisions from the released ones.
all-views:
	$(MAKE) --no-print-directory gds views REVISION=base
	$(MAKE) --no-print-directory gds views REVISION=strip
	$(MAKE) --no-print-directory eco-edit
	$(MAKE) --no-print-directory gds views REVISION=base-eco1
	$(MAKE) --no-print-directory gds views REVISION=strip-eco1
	$(MAKE) --no-print-directory gds views REVISION=135-strip
	$(MAKE) --no-print-directory gds views REVISION=lp-strip
	$(MAKE) --no-print-directory gds views REVISION=lp-spare

# ============================================================================
# Routed layout
# ============================================================================
# The views are taken from the routed and filled results as they stand, and
# are rebuilt when the content of one of them changes. A missing result stops
# the build, because the layout comes from 'make gds'.
VIEW_SOURCE   = $(VIEW_WORK)/layout.sha
VIEW_SETTINGS = $(VIEW_WORK)/settings.tcl

$(VIEW_SOURCE): FORCE
	@mkdir -p $(dir $@)
	@for file in $(VIEW_LAYOUT); do \
	    [ -f $$file ] || { echo "missing $$file, made by 'make gds REVISION=$(REVISION)'"; exit 1; }; \
	done
	@new=$@.$$$$; sha256sum $(VIEW_LAYOUT) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "routed layout of $(REVISION) changed"; fi

$(VIEW_SETTINGS): $(LAYOUT_CONFIG) $(FLOW_ROOT)/flow/settings.mk
	mkdir -p $(VIEW_WORK)
	$(LAYOUT_MAKE) -f $(FLOW_ROOT)/flow/settings.mk settings OBJECTS_DIR=$(VIEW_WORK) \
	    "WRITTEN_SETTINGS=PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES" \
	    > /dev/null

# ============================================================================
# Layout views
# ============================================================================
$(VIEW_NAME).gds: $(VIEW_SOURCE)
	mkdir -p $(VIEW_DIR)
	cp $(LAYOUT_DIR)/6_final.gds $@

$(VIEW_NAME).v $(VIEW_NAME)_pg.v $(VIEW_NAME)_pins.txt &: $(VIEW_SOURCE) \
        $(FLOW_ROOT)/flow/views.tcl $(FLOW_ROOT)/flow/pin_table.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_DB=$(LAYOUT_DIR)/6_final.odb VIEW_NETLIST=$(VIEW_NAME).v VIEW_PG_NETLIST=$(VIEW_NAME)_pg.v \
	VIEW_PINS=$(VIEW_NAME)_pins.txt $(LAYOUT_SCRIPT) $(FLOW_ROOT)/flow/views.tcl \
	    > $(VIEW_WORK)/netlists.log 2>&1 || { tail -n 20 $(VIEW_WORK)/netlists.log; exit 1; }

# ============================================================================
# Timing views
# ============================================================================
$(VIEW_NAME)_%.spef: $(VIEW_SOURCE)
	mkdir -p $(VIEW_DIR)
	awk -v scale=$(VIEW_CAP_SCALE_$(view_corner)) \
	    '!done && $$1 == "*C_UNIT" { $$2 = $$2 * scale; done = 1 } { print }' \
	    $(LAYOUT_DIR)/6_final.spef > $@

# The models are written from the functional constraints without
# set_driving_cell. The driving cell would enter every arc, and the top times
# its own drivers into the block's pins.
VIEW_MODEL_SDC = $(VIEW_WORK)/model.sdc

$(VIEW_MODEL_SDC): $(FUNC_SDC)
	mkdir -p $(VIEW_WORK)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@

# Each corner's model is written by the flow's abstract step in a session of
# its own, because with several corners loaded the fast model takes the slow
# clock-to-output delays. The step reads the layout from a work folder that
# links the routed database and the corner's SPEF.
$(VIEW_NAME)_%.lib: $(VIEW_NAME)_%.spef $(VIEW_MODEL_SDC)
	rm -rf $(VIEW_WORK)/$*
	mkdir -p $(VIEW_WORK)/$*
	ln -s $(LAYOUT_DIR)/6_final.odb $(VIEW_WORK)/$*/6_final.odb
	ln -s $(VIEW_NAME)_$*.spef $(VIEW_WORK)/$*/6_final.spef
	cp $(VIEW_MODEL_SDC) $(VIEW_WORK)/$*/6_final.sdc
	$(LAYOUT_MAKE) RESULTS_DIR=$(VIEW_WORK)/$* LOG_DIR=$(VIEW_WORK)/$* REPORTS_DIR=$(VIEW_WORK)/$* \
	    CORNERS=$(view_corner) do-generate_abstract \
	    > $(VIEW_WORK)/$*.log 2>&1 || { tail -n 20 $(VIEW_WORK)/$*.log; exit 1; }
	cp $(VIEW_WORK)/$*/$(DESIGN)_$(view_corner).lib $@

# Every corner's session writes the same abstract, and the slow one is kept.
$(VIEW_NAME).lef: $(VIEW_NAME)_slow_1p08V_125C.lib
	cp $(VIEW_WORK)/slow_1p08V_125C/$(DESIGN).lef $@

# Each mode's constraints are written out with the port budgets resolved
# against the routed tree at all three corners, so the file stands without
# the sign-off command's sdc.tcl. The driving cell is named without its
# library, so that the file serves every corner.
VIEW_MODE_SDC = $(if $(filter $(1),func),$(FUNC_SDC),$(SHIFT_SDC))

$(VIEW_NAME)_func.sdc:  $(call VIEW_MODE_SDC,func)
$(VIEW_NAME)_shift.sdc: $(call VIEW_MODE_SDC,shift)

$(VIEW_NAME)_%.sdc: $(VIEW_SOURCE) $(VIEW_SETTINGS) $(FLOW_ROOT)/flow/view_sdc.tcl \
        $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef)
	FLOW_SETTINGS=$(VIEW_SETTINGS) VIEW_DB=$(LAYOUT_DIR)/6_final.odb VIEW_SPEF_STEM=$(VIEW_NAME) \
	VIEW_MODE_SDC=$(call VIEW_MODE_SDC,$*) VIEW_SDC=$(VIEW_WORK)/$*.sdc \
	    $(LAYOUT_SCRIPT) $(FLOW_ROOT)/flow/view_sdc.tcl \
	    > $(VIEW_WORK)/$*_sdc.log 2>&1 || { tail -n 20 $(VIEW_WORK)/$*_sdc.log; exit 1; }
	sed -e 's/ -library [^ ]*//' $(VIEW_WORK)/$*.sdc > $@

# ============================================================================
# Read-back
# ============================================================================
# The views are read back as they stand in VIEW_DIR, against the routed
# database. The layout tool and KLayout read the LEF and GDS, and the timer
# times the ports on each model and on the routed netlist.
PYTHON_EXE ?= python3
TIMING_RUN  = sta -no_init -no_splash -exit -threads 4

check-views: $(VIEW_SETTINGS) $(VIEW_MODEL_SDC)
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/check_views.py --top $(DESIGN) --views $(VIEW_DIR) \
	    --database $(LAYOUT_DIR)/6_final.odb --settings $(VIEW_SETTINGS) --model-sdc $(VIEW_MODEL_SDC) \
	    --work $(VIEW_WORK)/check --layout-tool "$(LAYOUT_SCRIPT)" --timer "$(TIMING_RUN)"
