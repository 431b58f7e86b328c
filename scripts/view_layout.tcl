# ----------------------------------------------------------------------------
# view_layout.tcl
# Die, pins and layers of the routed block or its LEF
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source [file join [file dirname [info script]] .. flow pin_table.tcl]
set top $::env(LAYOUT_TOP)
set layers {}
set terminals {}

# ============================================================================
# LEF abstract
# ============================================================================
if {[info exists ::env(LAYOUT_LEF)]} {
    read_lef -tech $::env(TECH_LEF)
    read_lef -library $::env(LAYOUT_LEF)
    set master ""
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findMaster $top] ne "NULL"} { set master [$lib findMaster $top] }
    }
    if {$master eq ""} { error "no macro $top in $::env(LAYOUT_LEF)" }

    set origin [$master getOrigin]
    set die [list [lindex $origin 0] [lindex $origin 1] \
                 [expr {[lindex $origin 0] + [$master getWidth]}] [expr {[lindex $origin 1] + [$master getHeight]}]]
    foreach term [$master getMTerms] {
        set boxes {}
        foreach pin [$term getMPins] { lappend boxes {*}[$pin getGeometry] }
        lappend terminals [$term getName] [$term getIoType] $boxes
    }
    foreach box [$master getObstructions] { dict set layers [[$box getTechLayer] getName] 1 }
}

# ============================================================================
# Routed database
# ============================================================================
if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
    set block [ord::get_db_block]
    set area [$block getDieArea]
    set die [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    foreach term [$block getBTerms] {
        set boxes {}
        foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
        lappend terminals [$term getName] [$term getIoType] $boxes
    }

    # Wires, special wires and their vias, decoded shape by shape.
    set vias {}
    set decoder [odb::dbWireDecoder]
    set segments [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$opcode in $segments} {
                    dict set layers [[$decoder getLayer] getName] 1
                } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
                    dict set vias [$decoder getVia] 1
                } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
                    dict set vias [$decoder getTechVia] 1
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict set layers [[$box getTechLayer] getName] 1
                } elseif {[$box getTechVia] ne "NULL"} {
                    dict set vias [$box getTechVia] 1
                } else {
                    dict set vias [$box getBlockVia] 1
                }
            }
        }
    }
    foreach via [dict keys $vias] {
        foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    }
}

# ============================================================================
# Results
# ============================================================================
set rows [pin_rows $terminals $die]
foreach row $rows { dict set layers [lindex $row 3] 1 }
write_pin_table $::env(LAYOUT_PINS) $rows

set out [open $::env(LAYOUT_FACTS) w]
puts $out "die [lmap value $die { format %.3f [ord::dbu_to_microns $value] }]"
foreach layer [lsort [dict keys $layers]] {
    puts $out "layer $layer [[[ord::get_db_tech] findLayer $layer] getType]"
}
close $out
