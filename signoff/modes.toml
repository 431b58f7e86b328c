# ----------------------------------------------------------------------------
# modes.toml
# Modes of the revisions at 115 MHz
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cassowary_agg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cassowary_agg_shift.sdc"]
