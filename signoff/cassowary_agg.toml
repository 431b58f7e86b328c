# ----------------------------------------------------------------------------
# cassowary_agg.toml
# Sign-off configuration of the base and strip revisions
# ----------------------------------------------------------------------------
include = "signoff/cassowary_agg.limits.toml"
name = "cassowary_agg-$variant"
design = "design.json"

[vars]
variant = "base"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
