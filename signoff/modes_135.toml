# ----------------------------------------------------------------------------
# modes_135.toml
# Modes of the 135 MHz speed grade
# ----------------------------------------------------------------------------

# The grade's period is read ahead of each mode's constraints.
[[mode]]
name = "func"
sdc  = ["constraints/cassowary_agg_135.sdc", "constraints/cassowary_agg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cassowary_agg_135.sdc", "constraints/cassowary_agg_shift.sdc"]
