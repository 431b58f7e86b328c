# ----------------------------------------------------------------------------
# revision_base.toml
# Sign-off settings of the base revision alone
# ----------------------------------------------------------------------------
# The base revision's outline goal stands in the locked limits. The base has
# no setting of its own beyond them.
