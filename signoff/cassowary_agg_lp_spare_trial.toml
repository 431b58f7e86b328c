# ----------------------------------------------------------------------------
# cassowary_agg_lp_spare_trial.toml
# Sign-off configuration of the trial metal-only change
# ----------------------------------------------------------------------------
include = ["signoff/cassowary_agg_lp.limits.toml", "signoff/cassowary_agg_common.toml",
           "signoff/modes.toml", "signoff/feed_points_strip.toml"]
name = "cassowary_agg_lp-spare-trial"
design = "build/trial/source/design.json"

# ============================================================================
# Layout results
# ============================================================================
# The netlist of the trial RTL is synthesized anew, and the layout is
# lp-spare's with the edit.
[files]
synth = "build/trial/synth/cassowary_agg.v"
def   = "build/lp-spare-trial/results/ihp-sg13g2/cassowary_agg/lp-spare-trial/6_final.def"
gds   = "build/lp-spare-trial/results/ihp-sg13g2/cassowary_agg/lp-spare-trial/6_final.gds"

# ============================================================================
# Against lp-spare
# ============================================================================
[frozen]
start  = "build/lp-spare/results/ihp-sg13g2/cassowary_agg/lp-spare/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change keeps every cell of lp-spare where it was, and the block's ports and outline"
