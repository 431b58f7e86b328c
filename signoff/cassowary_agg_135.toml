# ----------------------------------------------------------------------------
# cassowary_agg_135.toml
# Sign-off configuration of the 135 MHz speed grade
# ----------------------------------------------------------------------------
include = ["signoff/cassowary_agg_135.limits.toml", "signoff/cassowary_agg_common.toml",
           "signoff/modes_135.toml", "signoff/feed_points_$variant.toml"]
name = "cassowary_agg_135-$variant"
design = "build/135/source/design.json"

# The grade is laid out in the strip outline.
[vars]
variant = "strip"

# ============================================================================
# Layout results
# ============================================================================
# The design, bench and netlist are those of the grade's patched copy of the
# sources.
[files]
synth = "build/135/synth/cassowary_agg.v"
def   = "build/135-$variant/results/ihp-sg13g2/cassowary_agg/135-$variant/6_final.def"
gds   = "build/135-$variant/results/ihp-sg13g2/cassowary_agg/135-$variant/6_final.gds"

# ============================================================================
# Against release 1.1
# ============================================================================
# The grade is laid out anew from RTL, but takes the place of strip-eco1 in
# the chip, so its ports, pins and outline are those of strip-eco1.
[frozen]
start  = "build/strip-eco1/results/ihp-sg13g2/cassowary_agg/strip-eco1/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces strip-eco1 in the chip, pin for pin"
