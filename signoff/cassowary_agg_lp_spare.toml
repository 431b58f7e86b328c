# ----------------------------------------------------------------------------
# cassowary_agg_lp_spare.toml
# Sign-off configuration of the low-power revision with spares
# ----------------------------------------------------------------------------
include = ["signoff/cassowary_agg_lp.limits.toml", "signoff/cassowary_agg_common.toml",
           "signoff/modes.toml", "signoff/feed_points_strip.toml"]
name = "cassowary_agg_lp-spare"
design = "build/spare/source/design.json"

# The revision is laid out in the strip outline.
[vars]
variant = "spare"

# ============================================================================
# Layout results
# ============================================================================
[files]
synth = "build/spare/synth/cassowary_agg.v"
def   = "build/lp-$variant/results/ihp-sg13g2/cassowary_agg/lp-$variant/6_final.def"
gds   = "build/lp-$variant/results/ihp-sg13g2/cassowary_agg/lp-$variant/6_final.gds"

# ============================================================================
# Against release 1.1
# ============================================================================
# The revision replaces strip-eco1 in the chip, as lp-strip does.
[frozen]
start  = "build/strip-eco1/results/ihp-sg13g2/cassowary_agg/strip-eco1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the revision replaces strip-eco1 in the chip, pin for pin"
