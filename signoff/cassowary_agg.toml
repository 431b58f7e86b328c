# ----------------------------------------------------------------------------
# cassowary_agg.toml
# Sign-off configuration of the base and strip revisions
# ----------------------------------------------------------------------------
include = ["signoff/cassowary_agg.limits.toml", "signoff/cassowary_agg_common.toml", "signoff/modes.toml",
           "signoff/revision_$variant.toml", "signoff/outline_$variant.toml",
           "signoff/feed_points_$variant.toml"]
name = "cassowary_agg-$variant"
design = "design.json"

# The base revision by default; the strip revision with -D variant=strip.
[vars]
variant = "base"

# ============================================================================
# Layout results
# ============================================================================
[files]
synth = "build/base/synth/cassowary_agg.v"
def   = "build/$variant/results/ihp-sg13g2/cassowary_agg/$variant/6_final.def"
gds   = "build/$variant/results/ihp-sg13g2/cassowary_agg/$variant/6_final.gds"
