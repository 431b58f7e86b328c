# ----------------------------------------------------------------------------
# cassowary_agg_135.sdc
# Core clock period of the 135 MHz speed grade
# ----------------------------------------------------------------------------

# Read ahead of the functional and shift mode constraints, which take the
# period and the bounds of one core period from it.
set ::core_period 7.407
