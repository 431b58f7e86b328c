# ----------------------------------------------------------------------------
# views.tcl
# Netlists and pin table of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_table.tcl]
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# ============================================================================
# Netlists
# ============================================================================
# Cells without a signal pin, such as fill, are left out of both netlists.
# The antenna diodes stay, unlike in the flow's netlist, because the SPEF
# joins them to their nets.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_PG_NETLIST)

# ============================================================================
# Pin table
# ============================================================================
set terminals {}
foreach term [$block getBTerms] {
    set boxes {}
    foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
    lappend terminals [$term getName] [$term getIoType] $boxes
}
set area [$block getDieArea]
write_pin_table $::env(VIEW_PINS) \
    [pin_rows $terminals [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]]
