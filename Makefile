# ----------------------------------------------------------------------------
# Makefile
# Cassowary-AGG build, checks and sign-off
# ----------------------------------------------------------------------------

include flow.mk
include model/model.mk
include scripts/scan.mk

SIGNOFF_CONFIG = signoff/cassowary_agg.toml

.PHONY: test bench function

# ============================================================================
# Continuous integration
# ============================================================================
# Function checks on the RTL, the flow through placement with its own checks,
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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function
