# ----------------------------------------------------------------------------
# cassowary_agg_lp.toml
# Sign-off configuration of the low-power revision
# ----------------------------------------------------------------------------
include = ["signoff/cassowary_agg_lp.limits.toml", "signoff/cassowary_agg_common.toml",
           "signoff/modes.toml", "signoff/feed_points_$variant.toml"]
name = "cassowary_agg_lp-$variant"
design = "build/lp/source/design.json"

# The revision is laid out in the strip outline.
[vars]
variant = "strip"

# ============================================================================
# Layout results
# ============================================================================
# The design, bench and netlist are those of the revision's patched copy of
# the sources.
[files]
synth = "build/lp/synth/cassowary_agg.v"
def   = "build/lp-$variant/results/ihp-sg13g2/cassowary_agg/lp-$variant/6_final.def"
gds   = "build/lp-$variant/results/ihp-sg13g2/cassowary_agg/lp-$variant/6_final.gds"

# ============================================================================
# Against release 1.1
# ============================================================================
# The revision is laid out anew from RTL, but replaces strip-eco1 in the
# chip, so its ports, pins and outline are those of strip-eco1.
[frozen]
start  = "build/strip-eco1/results/ihp-sg13g2/cassowary_agg/strip-eco1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the revision replaces strip-eco1 in the chip, pin for pin"
