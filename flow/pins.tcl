# ----------------------------------------------------------------------------
# pins.tcl
# Pin placement by interface and unit position
# ----------------------------------------------------------------------------

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set die          [$block getDieArea]
set core         [$block getCoreArea]
set die_top      [expr {[$die yMax] / double($dbu)}]
set die_center   [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set core_left    [expr {[$core xMin] / double($dbu)}]
set core_right   [expr {[$core xMax] / double($dbu)}]
set bank_width   [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth] / double($dbu)}]

# Places names in order along an edge: a horizontal edge from west to east
# around a centre, the west edge upwards from a start, all on the track grid.
# The edge's own coordinate is given as level.
proc place_pin_row {names edge level layer position pitch} {
    set track  [expr {$edge eq "west" ? 0.42 : 0.48}]
    set count  [llength $names]
    set first  [expr {$edge eq "west" ? $position : $position - ($count - 1) * $pitch / 2.0}]
    foreach name $names {
        set along [expr {round($first / $track) * $track}]
        switch $edge {
            west    { set location [list $level $along] }
            default { set location [list $along $level] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
}

proc bus {name bits} {
    set names {}
    for {set bit 0} {$bit < $bits} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# ============================================================================
# South edge: the six wide interfaces over their units
# ============================================================================
# Links 0 and 1 stand under the west column, the output ports in the spine and
# links 2 and 3 under the east column, in the PHY row's order from the west.
set west_column  [list $core_left [expr {$core_left + $bank_width}]]
set spine        [list [expr {$core_left + $bank_width}] [expr {$core_right - $bank_width}]]
set east_column  [list [expr {$core_right - $bank_width}] $core_right]

proc quarter {span which} {
    lassign $span low high
    expr {$low + ($high - $low) * $which / 4.0}
}

set south_pitch 2.4
foreach {group span which} [list link0 $west_column 1 link1 $west_column 3 \
                                  port_a $spine 1 port_b $spine 3 \
                                  link2 $east_column 1 link3 $east_column 3] {
    if {[string match link* $group]} {
        set names [concat ${group}_valid ${group}_last [bus ${group}_data 32] ${group}_ready ${group}_credit]
    } else {
        set names [list ${group}_valid ${group}_start ${group}_end]
        for {set lane 0} {$lane < 4} {incr lane} {
            foreach bit [lrange [bus ${group}_data 64] [expr {16 * $lane}] [expr {16 * $lane + 15}]] { lappend names $bit }
            lappend names "${group}_strobe\[[expr {2 * $lane}]\]" "${group}_strobe\[[expr {2 * $lane + 1}]\]"
        }
        lappend names ${group}_ready
    }
    place_pin_row $names south 0.0 Metal4 [quarter $span $which] $south_pitch
}

# ============================================================================
# West edge: clocks, resets and test at fixed heights
# ============================================================================
# The heights count from the die's south edge, which both revisions share,
# and stay within the bottom band below the macro columns.
set west_names [concat clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode \
                    [bus scan_in 8] [bus scan_out 8]]
place_pin_row $west_names west 0.0 Metal3 30.24 6.72

# ============================================================================
# North edge: the register ring at the centre
# ============================================================================
set north_names [concat ring_in_valid [bus ring_in_data 16] ring_in_ready \
                     ring_out_valid [bus ring_out_data 16] ring_out_ready ring_irq]
place_pin_row $north_names north $die_top Metal4 $die_center $south_pitch
