# ----------------------------------------------------------------------------
# route_layers.tcl
# Layer capacity for global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] fastroute.tcl]

# Global routing keeps less in reserve than placement, for three reasons.
# Vertical wires between the bottom band and the north of the die pass the
# bank columns only in the spine and in the die margins beside the columns,
# where no cell needs pin access on Metal2. Each channel mouth carries close
# to 300 wires on Metal3 and Metal5 across 90 um. Metal3 carries the wires
# out of the band sideways past the supply via stacks of the TopMetal1
# straps, where 0.4 left single tracks over. With the placement's values the
# margins overflowed by some 350 tracks and the mouths by about 20.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
