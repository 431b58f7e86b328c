# ----------------------------------------------------------------------------
# revision_strip.toml
# Sign-off settings of the strip revision alone
# ----------------------------------------------------------------------------
# The strip revision places the base revision's netlist, with its scan chain
# order, in a die 98.28 um shorter (specification, section 8.5).

# ============================================================================
# Outline
# ============================================================================
# The strip's die, 2,233.44 x 1,315.44 um = 2,937,936 um2, at a starting
# utilization of 55 % (specification, section 8.1).
[[goal]]
figure = "die_area_um2"
max = 2938000

# ============================================================================
# Against the base revision
# ============================================================================
# Same ports, the same logic up to buffers and sizes, and the pins of every
# edge in the same order. Pin shapes on the south, west and east edges are
# compared by the project's pin comparison, since the north pins move with
# the north edge.
[frozen]
start  = "build/base/results/ihp-sg13g2/cassowary_agg/base/6_final.def"
keep   = ["ports", "logic", "pin_order"]
reason = "the strip revision is the base revision's netlist in a shorter outline"
