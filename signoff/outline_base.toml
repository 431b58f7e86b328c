# ----------------------------------------------------------------------------
# outline_base.toml
# Outline goal of the base revisions
# ----------------------------------------------------------------------------
# The base outline's goal stands in the locked limits.
