# ----------------------------------------------------------------------------
# Makefile
# Cassowary-AGG build, checks and sign-off
# ----------------------------------------------------------------------------

all: views

include flow.mk
include model/model.mk
include scripts/scan.mk

SIGNOFF_CONFIG = signoff/cassowary_agg.toml

.PHONY: test bench function signoff feed-points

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
# The whole flow to GDS, the sign-off command on the base revision, and the
# project's own checks: scan shift, four-state reset check and floorplan.
FEED_POINTS = signoff/feed_points.toml

feed-points: $(LAYOUT_DIR)/6_final.odb
	python3 scripts/feed_points.py $(LAYOUT_DIR)/6_final.def > $(FEED_POINTS)

signoff: gds pictures feed-points
	scripts/run_checks.sh \
	    "signoff=signoff run $(SIGNOFF_CONFIG) --out build/signoff/cassowary_agg-base" \
	    "scan-shift=$(MAKE) --no-print-directory scan-shift" \
	    "xcheck=$(MAKE) --no-print-directory xcheck" \
	    "floorplan=$(MAKE) --no-print-directory check-floorplan"
