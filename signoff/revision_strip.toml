# ----------------------------------------------------------------------------
# revision_strip.toml
# Sign-off settings of the strip revision alone
# ----------------------------------------------------------------------------
# The strip revision places the base revision's netlist, with its scan chain
# order, in a die 98.28 um shorter (specification, section 8.5).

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
