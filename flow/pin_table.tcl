# ----------------------------------------------------------------------------
# pin_table.tcl
# Pin table of a routed block or its abstract
# ----------------------------------------------------------------------------

# Shapes are dbBox objects in the block's coordinates, for a LEF master too.
proc pin_rows {terminals die} {
    lassign $die die_x1 die_y1 die_x2 die_y2
    set rows {}
    foreach {name direction boxes} $terminals {
        foreach box $boxes {
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            set touched {}
            if {$y1 <= $die_y1} { lappend touched south }
            if {$y2 >= $die_y2} { lappend touched north }
            if {$x1 <= $die_x1} { lappend touched west }
            if {$x2 >= $die_x2} { lappend touched east }
            set edge [expr {[llength $touched] == 1 ? [lindex $touched 0] : "inside"}]
            set rect [lmap value [list $x1 $y1 $x2 $y2] { format %.3f [ord::dbu_to_microns $value] }]
            lappend rows [list $name [string tolower $direction] $edge [[$box getTechLayer] getName] {*}$rect]
        }
    }
    return [lsort -dictionary $rows]
}

proc write_pin_table {path rows} {
    set out [open $path w]
    puts $out [format "%-24s %-9s %-6s %-10s %10s %10s %10s %10s" \
        name direction edge layer x1 y1 x2 y2]
    foreach row $rows {
        puts $out [format "%-24s %-9s %-6s %-10s %10s %10s %10s %10s" {*}$row]
    }
    close $out
}
