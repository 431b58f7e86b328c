# ----------------------------------------------------------------------------
# netlist_procs.tcl
# Netlist queries shared by the repair hooks
# ----------------------------------------------------------------------------

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc driver_term {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} {
    set kind [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $kind] || [string match sg13g2_dlygate* $kind]}
}

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc sta_pin {iterm} {
    get_pins [string map {\[ \\[ \] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The output of the cell that drives a pin through buffers, or NULL for a
# port or a tie cell.
proc launching_cell {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_term $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return NULL }
        if {![is_buffer $inst]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The load pin on the net of a pin's launching cell through which the pin
# is reached: the pin itself, or the input of the first buffer before it.
proc branch_pin {iterm} {
    while {1} {
        set inst [[driver_term [$iterm getNet]] getInst]
        if {![is_buffer $inst]} { return $iterm }
        set iterm [$inst findITerm A]
    }
}

# The registers whose D pins a net reaches through buffers.
proc capturing_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set found [concat $found [capturing_registers [[output_term $inst] getNet]]]
        } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

proc late_arrival {iterm} {
    get_property [sta_pin $iterm] arrival_max_rise
}

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc in_microns {place} {
    lmap value $place { expr {$value / double($::dbu)} }
}
