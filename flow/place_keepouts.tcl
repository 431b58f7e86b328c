# ----------------------------------------------------------------------------
# place_keepouts.tcl
# Density limits and guides of global placement
# ----------------------------------------------------------------------------

# Each descriptor queue is narrower than the bank column above it, so a
# notch of logic lies between the queue's inner edge and the spine. The wires
# of the notch's cells and of the queue's pins leave through the top row of
# the bottom band under the notch's mouth and beside the queue's inner
# corner, where the global route of the low-power revision ran over the
# adjusted capacity. During global placement a partial blockage holds the
# notch's lowest rows (NOTCH_KEEPOUT: height in um and density in %) and
# each macro's inner corner on its pin side (CORNER_KEEPOUT: reach in um and
# density in %) to a low density. The blockages exist only for the global
# placement: place_keepouts_end.tcl removes them, so the legalizer, the
# power grid, the channel rules and the later stages never see them.

global block dbu place_keepouts page_table_region

source [file join [file dirname [info script]] netlist_procs.tcl]
set corner_rc_stage place
source [file join [file dirname [info script]] corner_rc.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set place_keepouts {}

proc keepout_microns {value} { expr {$value / double($::dbu)} }

proc add_place_keepout {x1 y1 x2 y2 density} {
    set core [$::block getCoreArea]
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    if {$x2 <= $x1 || $y2 <= $y1} return
    set before [$::block getBlockages]
    create_blockage -region [lmap value [list $x1 $y1 $x2 $y2] { keepout_microns $value }] -max_density $density
    foreach blockage [$::block getBlockages] {
        if {$blockage ni $before} { lappend ::place_keepouts $blockage }
    }
}

# Whether a macro's signal pins lie on its upper or lower half.
proc keepout_pins_face {inst} {
    set box    [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set upper  0
    set lower  0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getBBox] yMin] > $middle} { incr upper } else { incr lower }
    }
    expr {$upper > $lower ? "up" : "down"}
}

set die     [$block getDieArea]
set center  [expr {([$die xMin] + [$die xMax]) / 2}]
set macros  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# ============================================================================
# Notches beside the queues
# ============================================================================
lassign $::env(NOTCH_KEEPOUT) notch_height notch_density
set notch_height [expr {int(round($notch_height * $dbu))}]
foreach queue $macros {
    if {![string match *u_queue* [$queue getName]]} continue
    set box  [$queue getBBox]
    set west [expr {[$box xMin] + [$box xMax] < 2 * $center}]
    # The column's inner edge is that of the widest macro on the queue's side.
    set edge [expr {$west ? [$box xMax] : [$box xMin]}]
    foreach inst $macros {
        set other [$inst getBBox]
        if {([$other xMin] + [$other xMax] < 2 * $center) != $west} continue
        set edge [expr {$west ? max($edge, [$other xMax]) : min($edge, [$other xMin])}]
    }
    set x1 [expr {$west ? [$box xMax] : $edge}]
    set x2 [expr {$west ? $edge : [$box xMin]}]
    add_place_keepout $x1 [$box yMin] $x2 [expr {[$box yMin] + $notch_height}] $notch_density
}

# ============================================================================
# Inner corners on the pin side
# ============================================================================
lassign $::env(CORNER_KEEPOUT) corner_reach corner_density
set corner_reach [expr {int(round($corner_reach * $dbu))}]
foreach inst $macros {
    set box  [$inst getBBox]
    set west [expr {[$box xMin] + [$box xMax] < 2 * $center}]
    set x    [expr {$west ? [$box xMax] : [$box xMin]}]
    if {[keepout_pins_face $inst] eq "up"} {
        set y1 [$box yMax]
        set y2 [expr {[$box yMax] + $corner_reach}]
    } else {
        set y1 [expr {[$box yMin] - $corner_reach}]
        set y2 [$box yMin]
    }
    add_place_keepout [expr {$x - $corner_reach}] $y1 [expr {$x + $corner_reach}] $y2 $corner_density
}

utl::info FLW 943 "global placement keep-outs: [llength $place_keepouts] blockages at the queues' notches and the macros' inner corners"

# ============================================================================
# Page-link table
# ============================================================================
# The buffer manager's page-link table (the next_page registers) is read and
# written by every ingress unit and both schedulers. Global placement puts it
# in the spine at the top of the bottom band, about the die's centre line, in
# the strip outline, but put it in the band's west wing in the base outline,
# whose wires then crossed the band to the spine (run R47). Where
# PAGE_TABLE_GUIDE is given (width, and reach below and above the band's top,
# in um), a region holds the table's registers at the centre line during
# global placement; place_keepouts_end.tcl removes it again.
set page_table_region NULL
if {[info exists ::env(PAGE_TABLE_GUIDE)] && [llength $::env(PAGE_TABLE_GUIDE)] == 3} {
    lassign [lmap value $::env(PAGE_TABLE_GUIDE) { expr {int(round($value * $dbu))} }] guide_width guide_below guide_above
    set band_top [[$block getDieArea] yMax]
    foreach inst $macros { set band_top [expr {min($band_top, [[$inst getBBox] yMin])}] }
    set page_table_region [odb::dbRegion_create $block page_table]
    $page_table_region setRegionType INCLUSIVE
    odb::dbBox_create $page_table_region [expr {$center - $guide_width / 2}] [expr {$band_top - $guide_below}] \
        [expr {$center + $guide_width / 2}] [expr {$band_top + $guide_above}]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match u_buffer_manager.next_page* [$inst getName]] && [is_register $inst]} {
            $page_table_region addInst $inst
            incr members
        }
    }
    utl::info FLW 945 "page-link table: $members registers held in the spine during global placement"
}
