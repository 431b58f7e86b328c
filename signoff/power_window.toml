# ----------------------------------------------------------------------------
# power_window.toml
# Power over the workload's sustained-traffic window, for the power analysis
# ----------------------------------------------------------------------------
# Not a sign-off level. It runs the sign-off command's power check on a
# revision with the same bench, mode, corner and macro power as the level,
# over the eight line periods in which the workload measures throughput
# (19,240 cycles of 8.696 ns ending at 209,891 ns), where every link and both
# ports carry traffic. The level's own power figure covers the whole run.
# Run with -D config=cassowary_agg_eco1 -D variant=strip for strip-eco1,
# and -D config=cassowary_agg_lp -D variant=strip for lp-strip.
include = ["signoff/$config.toml"]

[vars]
config = "cassowary_agg_eco1"

[power]
from_ns = 42580
to_ns   = 209891
