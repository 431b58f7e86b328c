# ----------------------------------------------------------------------------
# Makefile
# Cassowary-AGG build, checks and sign-off
# ----------------------------------------------------------------------------

all: all-views

.DELETE_ON_ERROR:

include flow.mk
include model/model.mk
include scripts/scan.mk
include scripts/power/power.mk

SIGNOFF_CONFIG = signoff/cassowary_agg.toml

.PHONY: test bench function function-135 function-lp bench-lp signoff signoff-levels feed-points check-pins check-pin-table layouts

# ============================================================================
# Continuous integration
# ============================================================================
# Function checks on the RTL (with coverage and mutants), the flow through
# placement with its own checks, the early sign-off of the placed constraints
# and the equivalence of the placed netlist with the RTL, for the base and
# the low-power revision, and the function checks of the speed grade.
test:
	scripts/run_checks.sh \
	    "function=$(MAKE) --no-print-directory function" \
	    "placement=$(MAKE) --no-print-directory place check-floorplan timing" \
	    "early=$(MAKE) --no-print-directory early-signoff" \
	    "equivalence=$(MAKE) --no-print-directory equivalence" \
	    "function-135=$(MAKE) --no-print-directory function-135" \
	    "function-lp=$(MAKE) --no-print-directory function-lp" \
	    "placement-lp=$(MAKE) --no-print-directory place check-floorplan timing REVISION=lp-strip" \
	    "early-lp=$(MAKE) --no-print-directory early-signoff REVISION=lp-strip" \
	    "equivalence-lp=$(MAKE) --no-print-directory equivalence REVISION=lp-strip" \
	    "function-spare=$(MAKE) --no-print-directory function-spare" \
	    "placement-spare=$(MAKE) --no-print-directory place check-floorplan timing REVISION=lp-spare" \
	    "early-spare=$(MAKE) --no-print-directory early-signoff REVISION=lp-spare" \
	    "equivalence-spare=$(MAKE) --no-print-directory equivalence REVISION=lp-spare"

# ============================================================================
# Function
# ============================================================================
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The speed grade's sources are a patched copy, made first.
function-135: $(GRADE_SOURCE)/design.json
	signoff run signoff/$(DESIGN)_135.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-135

# The low-power revision's sources are a patched copy, made first.
function-lp: $(LP_SOURCE)/design.json
	signoff run signoff/$(DESIGN)_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-lp

bench-lp: $(LP_SOURCE)/design.json
	signoff run signoff/$(DESIGN)_lp.toml --only lock,design,bench --out build/signoff/bench-lp

# ============================================================================
# Sign-off
# ============================================================================
# All seven revisions to GDS, the sign-off command on each, and the project's
# own checks: three-edge pin comparison, the pin tables of the grade and the
# low-power revisions against strip-eco1's, hand-off views read back, scan
# shift, four-state reset check, floorplan with starting utilization, the ECO
# netlists' equivalence, lp-spare's held-data checks and its slack floor.
FEED_POINTS   = signoff/feed_points_$(REVISION).toml
LAYOUT_DEF_OF = build/$(1)/results/ihp-sg13g2/$(DESIGN)/$(1)/6_final.def

feed-points: $(LAYOUT_DIR)/6_final.odb
	python3 scripts/feed_points.py $(LAYOUT_DIR)/6_final.def > $(FEED_POINTS)

PIN_PAIR ?= base strip

check-pins:
	python3 scripts/compare_pins.py $(call LAYOUT_DEF_OF,$(word 1,$(PIN_PAIR))) $(call LAYOUT_DEF_OF,$(word 2,$(PIN_PAIR)))

# The speed grade's pins against those of strip-eco1, which it replaces: the
# pin tables of both revisions' views are equal, and so are those that the
# views' read-back took from each LEF abstract.
PIN_TABLE_PAIR ?= strip-eco1 135-strip
PIN_TABLE       = build/$(1)/views/$(DESIGN)_pins.txt
LEF_PIN_TABLE   = build/$(1)/objects/ihp-sg13g2/$(DESIGN)/$(1)/views/check/lef_pins.txt

check-pin-table:
	cmp $(foreach revision,$(PIN_TABLE_PAIR),$(call PIN_TABLE,$(revision)))
	cmp $(foreach revision,$(PIN_TABLE_PAIR),$(call LEF_PIN_TABLE,$(revision)))
	@echo "pin tables of $(word 1,$(PIN_TABLE_PAIR)) and $(word 2,$(PIN_TABLE_PAIR)) equal in the layouts" \
	    "and the LEF abstracts, $$(($$(wc -l < $(call PIN_TABLE,$(word 2,$(PIN_TABLE_PAIR)))) - 1)) pin shapes"

layouts:
	$(MAKE) --no-print-directory gds pictures feed-points REVISION=base
	$(MAKE) --no-print-directory gds pictures feed-points REVISION=strip
	$(MAKE) --no-print-directory eco-edit
	$(MAKE) --no-print-directory gds pictures REVISION=base-eco1
	$(MAKE) --no-print-directory gds pictures REVISION=strip-eco1
	$(MAKE) --no-print-directory gds pictures REVISION=135-strip
	$(MAKE) --no-print-directory gds pictures REVISION=lp-strip
	$(MAKE) --no-print-directory gds pictures spare-picture REVISION=lp-spare

# The levels are signed off side by side, at most SIGNOFF_PARALLEL at a time,
# each in its own folder and on SIGNOFF_CORES cores, and the peak memory of
# each level's run is written beside its log. A level with the kit's extra
# DRC rules, which a record run runs, peaked at 16.1 GiB (135-strip) and
# 13.1 to 14.5 GiB (the rest) in run R33, so two levels at a time fit the
# machine's 48 GB without swap, and three would not. A release is
# run with SIGNOFF_FLAGS=--release. The sign-off command refuses --record in
# a release, so the record is written by a run of its own with
# SIGNOFF_FLAGS=--record. GRADE_FLAGS and LP_FLAGS give the speed grade and
# the low-power revision other flags than the released levels.
SIGNOFF_FLAGS    ?=
GRADE_FLAGS      ?= $(SIGNOFF_FLAGS)
LP_FLAGS         ?= $(SIGNOFF_FLAGS)
SIGNOFF_CORES    ?= 7
SIGNOFF_PARALLEL ?= 2
SIGNOFF_LEVELS   ?= lp-spare lp-strip 135-strip strip-eco1 base-eco1 strip base
SIGNOFF_OUT      ?= build/signoff
SIGNOFF_ALL = rm -f $(SIGNOFF_OUT)/*.status $(SIGNOFF_OUT)/*.memory; \
              for level in $(SIGNOFF_LEVELS); do \
                  while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do sleep 10; done; \
                  case $$level in \
                      135-*) config=signoff/cassowary_agg_135.toml; name=cassowary_agg_$$level; flags="$(GRADE_FLAGS)" ;; \
                      lp-spare) config=signoff/cassowary_agg_lp_spare.toml; name=cassowary_agg_$$level; flags="$(LP_FLAGS)" ;; \
                      lp-*) config=signoff/cassowary_agg_lp.toml; name=cassowary_agg_$$level; flags="$(LP_FLAGS)" ;; \
                      *-eco1) config=signoff/cassowary_agg_eco1.toml; name=cassowary_agg-$$level; flags="$(SIGNOFF_FLAGS)" ;; \
                      *) config=$(SIGNOFF_CONFIG); name=cassowary_agg-$$level; flags="$(SIGNOFF_FLAGS)" ;; \
                  esac; \
                  variant=$$(echo $$level | sed -e "s/^135-//; s/^lp-//; s/-.*//"); \
                  { python3 scripts/peak_memory.py $(SIGNOFF_OUT)/$$level.memory \
                        signoff run $$config -D variant=$$variant -j $(SIGNOFF_CORES) $$flags \
                        --out $(SIGNOFF_OUT)/$$name > $(SIGNOFF_OUT)/$$level.log 2>&1; \
                    echo $$? > $(SIGNOFF_OUT)/$$level.status; } & \
              done; \
              wait; status=0; \
              for level in $(SIGNOFF_LEVELS); do \
                  tail -n 2 $(SIGNOFF_OUT)/$$level.log; \
                  echo "$$level: $$(head -n 1 $(SIGNOFF_OUT)/$$level.memory 2>/dev/null || echo peak_mib unknown)"; \
                  [ "$$(cat $(SIGNOFF_OUT)/$$level.status 2>/dev/null)" = 0 ] || status=1; \
              done; \
              exit $$status

# The setup slack that the sign-off command gave lp-spare against the floor
# for metal-only changes: the reserve of the low-power revision (0.43 ns, 5%
# of the clk_core period) and the delay of a detour through two spare gates
# on the same layout (make spare-detour).
SLACK_RESERVE = 0.43

.PHONY: slack-floor
slack-floor:
	$(MAKE) --no-print-directory spare-detour REVISION=lp-spare
	python3 scripts/slack_floor.py $(SIGNOFF_OUT)/cassowary_agg_lp-spare/report.json \
	    build/lp-spare/reports/area/spare_detour.log $(SLACK_RESERVE)

# Current density in the band's top rows under each descriptor queue, whose
# rails the spine's straps feed (specification, section 8.6), from the
# sign-off command's instance power of a level already signed off in
# SIGNOFF_OUT. The depth is the layout's band via clearance, and the supply
# that of the typical corner, at which the sign-off command takes power.
BAND_DEPTH = 100
BAND_VOLTS = 1.20
BAND_LEVEL = $(if $(filter 135-% lp-%,$(REVISION)),cassowary_agg_$(REVISION),cassowary_agg-$(REVISION))

.PHONY: band-current
band-current:
	python3 scripts/band_current.py $(SIGNOFF_OUT)/$(BAND_LEVEL)/power/instances.tsv \
	    $(LAYOUT_DIR)/6_final.def $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    $(BAND_DEPTH) $(BAND_VOLTS)

# The sign-off command alone on the levels, on layouts already built.
signoff-levels: SHELL = /bin/bash
signoff-levels:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_ALL)

signoff: layouts
	mkdir -p $(SIGNOFF_OUT)
	scripts/run_checks.sh \
	    'signoff=$(SIGNOFF_ALL)' \
	    "pins=$(MAKE) --no-print-directory check-pins" \
	    "pins-eco1=$(MAKE) --no-print-directory check-pins 'PIN_PAIR=base-eco1 strip-eco1'" \
	    "views-base=$(MAKE) --no-print-directory views check-views REVISION=base" \
	    "views-strip=$(MAKE) --no-print-directory views check-views REVISION=strip" \
	    "views-base-eco1=$(MAKE) --no-print-directory views check-views REVISION=base-eco1" \
	    "views-strip-eco1=$(MAKE) --no-print-directory views check-views REVISION=strip-eco1" \
	    "scan-shift-base=$(MAKE) --no-print-directory scan-shift REVISION=base" \
	    "scan-shift-strip=$(MAKE) --no-print-directory scan-shift REVISION=strip" \
	    "scan-shift-base-eco1=$(MAKE) --no-print-directory scan-shift REVISION=base-eco1" \
	    "scan-shift-strip-eco1=$(MAKE) --no-print-directory scan-shift REVISION=strip-eco1" \
	    "xcheck=$(MAKE) --no-print-directory xcheck" \
	    "xcheck-eco1=$(MAKE) --no-print-directory xcheck XCHECK_FILE_LIST=build/eco1/source/rtl/files.f XCHECK_DIR=build/xcheck/eco1" \
	    "xcheck-135=$(MAKE) --no-print-directory xcheck XCHECK_FILE_LIST=build/135/source/rtl/files.f XCHECK_DIR=build/xcheck/135" \
	    "views-135-strip=$(MAKE) --no-print-directory views check-views REVISION=135-strip" \
	    "pin-table-135=$(MAKE) --no-print-directory check-pin-table" \
	    "scan-shift-135-strip=$(MAKE) --no-print-directory scan-shift REVISION=135-strip" \
	    "floorplan-135-strip=$(MAKE) --no-print-directory check-floorplan REVISION=135-strip" \
	    "xcheck-lp=$(MAKE) --no-print-directory xcheck XCHECK_FILE_LIST=build/lp/source/rtl/files.f XCHECK_DIR=build/xcheck/lp" \
	    "views-lp-strip=$(MAKE) --no-print-directory views check-views REVISION=lp-strip" \
	    "pin-table-lp=$(MAKE) --no-print-directory check-pin-table 'PIN_TABLE_PAIR=strip-eco1 lp-strip'" \
	    "scan-shift-lp-strip=$(MAKE) --no-print-directory scan-shift REVISION=lp-strip" \
	    "floorplan-lp-strip=$(MAKE) --no-print-directory check-floorplan REVISION=lp-strip" \
	    "xcheck-spare=$(MAKE) --no-print-directory xcheck XCHECK_FILE_LIST=build/spare/source/rtl/files.f XCHECK_DIR=build/xcheck/spare" \
	    "views-lp-spare=$(MAKE) --no-print-directory views check-views REVISION=lp-spare" \
	    "pin-table-spare=$(MAKE) --no-print-directory check-pin-table 'PIN_TABLE_PAIR=strip-eco1 lp-spare'" \
	    "scan-shift-lp-spare=$(MAKE) --no-print-directory scan-shift REVISION=lp-spare" \
	    "floorplan-lp-spare=$(MAKE) --no-print-directory check-floorplan REVISION=lp-spare" \
	    "spare-checks=$(MAKE) --no-print-directory bench-spare-checks equivalence-spare-eco1" \
	    "slack-floor-spare=$(MAKE) --no-print-directory slack-floor" \
	    "floorplan-base=$(MAKE) --no-print-directory check-floorplan REVISION=base" \
	    "floorplan-strip=$(MAKE) --no-print-directory check-floorplan REVISION=strip" \
	    "floorplan-base-eco1=$(MAKE) --no-print-directory check-floorplan-eco REVISION=base-eco1" \
	    "floorplan-strip-eco1=$(MAKE) --no-print-directory check-floorplan-eco REVISION=strip-eco1" \
	    "equivalence-base-eco1=$(MAKE) --no-print-directory equivalence-eco REVISION=base-eco1" \
	    "equivalence-strip-eco1=$(MAKE) --no-print-directory equivalence-eco REVISION=strip-eco1"
