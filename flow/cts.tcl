# ----------------------------------------------------------------------------
# cts.tcl
# Clock plan checks and reset trees before the tree
# ----------------------------------------------------------------------------

global block

set block [ord::get_db_block]

# ============================================================================
# Channel regions
# ============================================================================
# The regions held the bank read-data registers at the SRAM outputs through
# placement, but the legalizer keeps every other cell out of them. The tie
# cells, clock buffers and slew buffers of the SRAM pins then stood across
# the bank and wired round it. The registers stay fixed where they are and
# the regions go.
set held 0
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $inst setPlacementStatus FIRM
        incr held
    }
    odb::dbRegion_destroy $region
}
utl::info FLW 970 "channel regions removed, $held read-data registers fixed in place"

# ============================================================================
# Reset trees
# ============================================================================
source [file join [file dirname [info script]] reset_tree.tcl]

set corner_rc_stage cts
source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement
repair_design -match_cell_footprint

# ============================================================================
# Clock plan
# ============================================================================
# Both clocks enter on the west edge and reach their sinks directly or
# through the instantiated clock gates. No clock is divided, and no other cell
# may sit on a clock net ahead of the tree, so anything else stops the flow.
foreach port {clk_core clk_ring} {
    set net   [[$block findBTerm $port] getNet]
    set kinds {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr kinds macro
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            dict incr kinds gate
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
            dict incr kinds register
        } else {
            utl::error FLW 971 "$port reaches [$inst getName]/[[$iterm getMTerm] getName], which is no sink of the plan"
        }
    }
    utl::info FLW 972 "$port sinks: [join [lmap {kind count} $kinds { string cat "$count ${kind}s" }] {, }]"
}
