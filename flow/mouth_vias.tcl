# ----------------------------------------------------------------------------
# mouth_vias.tcl
# Supply via stacks kept clear of the spine's edges, the mouths and the band
# ----------------------------------------------------------------------------

# The rails join the TopMetal1 straps through stacks that block Metal2 to
# Metal5 at each crossing. The straps nearest the spine's edges stand 40 um
# from them, where the bank ports turn north and south out of the channel
# mouths and the wires from the band climb past the columns, and global
# routing overflowed beside those stacks. Stacks in the spine within
# SPINE_VIA_CLEARANCE of its edges above the band, and within MOUTH_VIA_CLEARANCE of a
# mouth in the rows of its channel and that distance above and below, are
# removed. Those rails are still fed by the straps further inside, and every
# strap keeps its stacks elsewhere.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {int(round($::env(MOUTH_VIA_CLEARANCE) * $dbu))}]

set edge  [expr {int(round($::env(SPINE_VIA_CLEARANCE) * $dbu))}]
set core  [$block getCoreArea]

# Each window is an x and y range.
set windows {}
set spine_left  [$core xMin]
set spine_right [$core xMax]
set band_top    [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set band_top [expr {min($band_top, [$box yMin])}]
    if {[$box xMin] == [$core xMin]} { set spine_left  [expr {max($spine_left,  [$box xMax])}] }
    if {[$box xMax] == [$core xMax]} { set spine_right [expr {min($spine_right, [$box xMin])}] }
}
lappend windows [list $spine_left [expr {$spine_left + $edge}] $band_top [$core yMax]]
lappend windows [list [expr {$spine_right - $edge}] $spine_right $band_top [$core yMax]]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0} continue
    set box [$blockage getBBox]
    set x [expr {[$box xMin] == [$core xMin] ? [$box xMax] : [$box xMin]}]
    lappend windows [list [expr {$x - $reach}] [expr {$x + $reach}] [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
}

# The band's wires leave it for the spine sideways, under the descriptor
# queues, past the strap pairs there, whose stacks take about a fifth of the
# horizontal tracks of each gcell edge that they cross; the global route ran
# over on those columns (run R47). Stacks in the band's top
# BAND_VIA_CLEARANCE um under each queue, from the core edge to the queue's
# inner corner, are removed too. The band's rails there are fed by the straps
# in the spine and by the stacks in the band's lower rows.
set band_height [expr {int(round($::env(BAND_VIA_CLEARANCE) * $dbu))}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_queue* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        lappend windows [list [$core xMin] [$box xMax] [expr {$band_top - $band_height}] $band_top]
    } else {
        lappend windows [list [$box xMin] [$core xMax] [expr {$band_top - $band_height}] $band_top]
    }
}

set removed 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            # A stack is its vias and the landing pads between them.
            if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach window $windows {
                lassign $window left right bottom top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
utl::info FLW 948 "$removed supply via shapes removed beside the spine edges, the channel mouths and under the queues in the band"
