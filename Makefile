# ----------------------------------------------------------------------------
# Makefile
# Cassowary-AGG build, checks and sign-off
# ----------------------------------------------------------------------------

all: all-views

include flow.mk
include model/model.mk
include scripts/scan.mk

SIGNOFF_CONFIG = signoff/cassowary_agg.toml

.PHONY: test bench function signoff feed-points check-pins layouts

# ============================================================================
# Continuous integration
# ============================================================================
# Function checks on the RTL (with coverage and mutants), the flow through placement with its own checks,
# the early sign-off of the placed constraints and the equivalence of the
# placed netlist with the RTL.
test:
	scripts/run_checks.sh \
	    "function=$(MAKE) --no-print-directory function" \
	    "placement=$(MAKE) --no-print-directory place check-floorplan timing" \
	    "early=$(MAKE) --no-print-directory early-signoff" \
	    "equivalence=$(MAKE) --no-print-directory equivalence"

# ============================================================================
# Function
# ============================================================================
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# ============================================================================
# Sign-off
# ============================================================================
# Both revisions to GDS, the sign-off command on each, and the project's own
# checks: three-edge pin comparison, hand-off views read back, scan shift,
# four-state reset check, and floorplan with starting utilization.
FEED_POINTS   = signoff/feed_points_$(REVISION).toml
LAYOUT_DEF_OF = build/$(1)/results/ihp-sg13g2/$(DESIGN)/$(1)/6_final.def

feed-points: $(LAYOUT_DIR)/6_final.odb
	python3 scripts/feed_points.py $(LAYOUT_DIR)/6_final.def > $(FEED_POINTS)

check-pins:
	python3 scripts/compare_pins.py $(call LAYOUT_DEF_OF,base) $(call LAYOUT_DEF_OF,strip)

layouts:
	$(MAKE) --no-print-directory gds pictures feed-points REVISION=base
	$(MAKE) --no-print-directory gds pictures feed-points REVISION=strip

# The two revisions are signed off side by side, each in its own folder and on
# seven cores. A release is run with SIGNOFF_FLAGS=--release. The sign-off
# command refuses --record in a release, so the record is written by a run of
# its own with SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 7
SIGNOFF_RUN    = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
SIGNOFF_BOTH = $(SIGNOFF_RUN) --out build/signoff/cassowary_agg-base > build/signoff/base.log 2>&1 & \
               base=$$!; \
               $(SIGNOFF_RUN) -D variant=strip --out build/signoff/cassowary_agg-strip \
                   > build/signoff/strip.log 2>&1 & \
               strip=$$!; \
               wait $$base; base_status=$$?; wait $$strip; strip_status=$$?; \
               tail -n 3 build/signoff/base.log build/signoff/strip.log; \
               exit $$((base_status | strip_status))

signoff: layouts
	mkdir -p build/signoff
	scripts/run_checks.sh \
	    'signoff=$(SIGNOFF_BOTH)' \
	    "pins=$(MAKE) --no-print-directory check-pins" \
	    "views-base=$(MAKE) --no-print-directory views check-views REVISION=base" \
	    "views-strip=$(MAKE) --no-print-directory views check-views REVISION=strip" \
	    "scan-shift-base=$(MAKE) --no-print-directory scan-shift REVISION=base" \
	    "scan-shift-strip=$(MAKE) --no-print-directory scan-shift REVISION=strip" \
	    "xcheck=$(MAKE) --no-print-directory xcheck" \
	    "floorplan-base=$(MAKE) --no-print-directory check-floorplan REVISION=base" \
	    "floorplan-strip=$(MAKE) --no-print-directory check-floorplan REVISION=strip"
