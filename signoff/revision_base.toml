# ----------------------------------------------------------------------------
# revision_base.toml
# Sign-off settings of the base revision alone
# ----------------------------------------------------------------------------
# The base revision has no setting of its own.
