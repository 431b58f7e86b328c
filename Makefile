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
# Both released revisions and both ECO 1 revisions to GDS, the sign-off
# command on each, and the project's own checks: three-edge pin comparison,
# hand-off views read back, scan shift, four-state reset check, floorplan
# with starting utilization, and the ECO netlists' equivalence.
FEED_POINTS   = signoff/feed_points_$(REVISION).toml
LAYOUT_DEF_OF = build/$(1)/results/ihp-sg13g2/$(DESIGN)/$(1)/6_final.def

feed-points: $(LAYOUT_DIR)/6_final.odb
	python3 scripts/feed_points.py $(LAYOUT_DIR)/6_final.def > $(FEED_POINTS)

PIN_PAIR ?= base strip

check-pins:
	python3 scripts/compare_pins.py $(call LAYOUT_DEF_OF,$(word 1,$(PIN_PAIR))) $(call LAYOUT_DEF_OF,$(word 2,$(PIN_PAIR)))

layouts:
	$(MAKE) --no-print-directory gds pictures feed-points REVISION=base
	$(MAKE) --no-print-directory gds pictures feed-points REVISION=strip
	$(MAKE) --no-print-directory eco-edit
	$(MAKE) --no-print-directory gds pictures REVISION=base-eco1
	$(MAKE) --no-print-directory gds pictures REVISION=strip-eco1

# The four levels are signed off side by side, each in its own folder and on
# three cores. A release is run with SIGNOFF_FLAGS=--release. The sign-off
# command refuses --record in a release, so the record is written by a run of
# its own with SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS  ?=
SIGNOFF_CORES  ?= 3
SIGNOFF_LEVELS  = base strip base-eco1 strip-eco1
SIGNOFF_ALL = status=0; pids=""; \
              for level in $(SIGNOFF_LEVELS); do \
                  case $$level in *-eco1) config=signoff/cassowary_agg_eco1.toml ;; *) config=$(SIGNOFF_CONFIG) ;; esac; \
                  signoff run $$config -D variant=$${level%%-*} -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
                      --out build/signoff/cassowary_agg-$$level > build/signoff/$$level.log 2>&1 & \
                  pids="$$pids $$!"; \
              done; \
              for pid in $$pids; do wait $$pid || status=1; done; \
              for level in $(SIGNOFF_LEVELS); do tail -n 2 build/signoff/$$level.log; done; \
              exit $$status

signoff: layouts
	mkdir -p build/signoff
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
	    "floorplan-base=$(MAKE) --no-print-directory check-floorplan REVISION=base" \
	    "floorplan-strip=$(MAKE) --no-print-directory check-floorplan REVISION=strip" \
	    "floorplan-base-eco1=$(MAKE) --no-print-directory check-floorplan-eco REVISION=base-eco1" \
	    "floorplan-strip-eco1=$(MAKE) --no-print-directory check-floorplan-eco REVISION=strip-eco1" \
	    "equivalence-base-eco1=$(MAKE) --no-print-directory equivalence-eco REVISION=base-eco1" \
	    "equivalence-strip-eco1=$(MAKE) --no-print-directory equivalence-eco REVISION=strip-eco1"
