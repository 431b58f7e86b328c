# ----------------------------------------------------------------------------
# cassowary_agg_eco1.toml
# Sign-off configuration of the ECO 1 revisions
# ----------------------------------------------------------------------------
include = ["signoff/cassowary_agg.limits.toml", "signoff/cassowary_agg_common.toml", "signoff/modes.toml",
           "signoff/outline_$variant.toml", "signoff/feed_points_$variant.toml"]
name = "cassowary_agg-$variant-eco1"
design = "build/eco1/source/design.json"

# The base revision's ECO by default; the strip revision's with -D variant=strip.
[vars]
variant = "base"

# ============================================================================
# Layout results
# ============================================================================
# The design, bench and netlist are those of the patched copy of the sources.
[files]
synth = "build/eco1/synth/cassowary_agg.v"
def   = "build/$variant-eco1/results/ihp-sg13g2/cassowary_agg/$variant-eco1/6_final.def"
gds   = "build/$variant-eco1/results/ihp-sg13g2/cassowary_agg/$variant-eco1/6_final.gds"

# ============================================================================
# Against release 1.0
# ============================================================================
# The ECO edits the released revision's routed database. No register is
# added and the scan chains keep their order, so the ports, pins, outline and
# clock tree stay as released. Placement is held by the goal on moved cells
# below, because the frozen placement would also count the removed cells.
[frozen]
start  = "build/$variant/results/ihp-sg13g2/cassowary_agg/$variant/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 changes only the logic of the event counters and of the ID read on the released layout"

# ============================================================================
# Size of the ECO
# ============================================================================
# Derived from the netlist edit with allowances for timing repair, antenna
# repair and the router (specification, section 11.4).
[[goal]]
figure = "cells_added"
max = 1560

[[goal]]
figure = "cells_removed"
max = 1160

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000
