# ----------------------------------------------------------------------------
# spare_distance.tcl
# Distance from logic cells to the nearest spare
# ----------------------------------------------------------------------------

read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Spares and islands
# ============================================================================
# A spare is named spare_<island>_<type>_<index>.
set spares  {}
set islands {}
set logic   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(.+)_(\d+)$} $name -> island type index]} {
        dict lappend spares $type [concat [center $inst] [list $island $name]]
        set box [$inst getBBox]
        if {[dict exists $islands $island]} {
            lassign [dict get $islands $island] x1 y1 x2 y2 count
            dict set islands $island [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                           [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}] [incr count]]
        } else {
            dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1]
        }
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        lappend logic [concat [center $inst] [list $name]]
    }
}
if {![dict size $spares]} {
    puts "FAIL  no spare cell (spare_*) in $::env(SPARE_DB)"
    exit 1
}

puts [format "%-7s %6s %24s %24s" island cells "lower left (um)" "upper right (um)"]
foreach island [lsort -integer [dict keys $islands]] {
    lassign [dict get $islands $island] x1 y1 x2 y2 count
    puts [format "island %2d %5d %12.2f %11.2f %12.2f %11.2f" $island $count [um $x1] [um $y1] [um $x2] [um $y2]]
}

# ============================================================================
# Largest distance per type
# ============================================================================
# Manhattan distance between cell centres. Islands are taken nearest first
# by their outline, and a type's search ends once an island's outline lies
# further than the best spare found.
set outlines {}
dict for {island box} $islands {
    lappend outlines [concat [list $island] [lrange $box 0 3]]
}

proc outline_distance {x y outline} {
    lassign $outline island x1 y1 x2 y2
    expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}
}

set by_island {}
dict for {type list} $spares {
    foreach spare $list {
        lassign $spare x y island name
        dict lappend by_island $island [list $type $x $y $name]
    }
}

# Cells above the bottom band in a bank column's width stand in its
# channels, which hold no island, so the spine, band and notches are also
# measured alone.
set band_top [[$block getCoreArea] yMax]
set columns  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set band_top [expr {min($band_top, [$box yMin])}]
    if {![string match *u_queue* [$inst getName]]} {
        lappend columns [list [$box xMin] [$box xMax]]
    }
}
proc in_channel {x y} {
    if {$y <= $::band_top} { return 0 }
    foreach column $::columns {
        if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} { return 1 }
    }
    return 0
}

set worst   {}
set outside {}
foreach type [dict keys $spares] {
    dict set worst   $type [list -1 {} {}]
    dict set outside $type [list -1 {} {}]
}
foreach cell $logic {
    lassign $cell x y name
    set ordered [lsort -integer -index 0 [lmap outline $outlines {
        list [outline_distance $x $y $outline] [lindex $outline 0]
    }]]
    set best {}
    foreach entry $ordered {
        lassign $entry bound island
        set open 0
        foreach type [dict keys $spares] {
            if {![dict exists $best $type] || [lindex [dict get $best $type] 0] > $bound} { set open 1 }
        }
        if {!$open} break
        foreach spare [dict get $by_island $island] {
            lassign $spare type spare_x spare_y spare_name
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {![dict exists $best $type] || $distance < [lindex [dict get $best $type] 0]} {
                dict set best $type [list $distance $spare_name]
            }
        }
    }
    set channel [in_channel $x $y]
    dict for {type found} $best {
        lassign $found distance spare_name
        if {$distance > [lindex [dict get $worst $type] 0]} {
            dict set worst $type [list $distance [list $name $x $y] $spare_name]
        }
        if {!$channel && $distance > [lindex [dict get $outside $type] 0]} {
            dict set outside $type [list $distance [list $name $x $y] $spare_name]
        }
    }
}

foreach {title table} [list "all logic cells" $worst "outside the channels" $outside] {
    puts ""
    puts "largest distance to a spare of each type, $title"
    puts [format "%-5s %-14s %5s %9s  %-20s %s" type name count "far (um)" "cell at (um)" "cell, nearest spare"]
    foreach type [dict keys $spares] {
        lassign [dict get $table $type] distance cell spare_name
        lassign $cell name x y
        puts [format "type  %-14s %5d %9.1f  %-20s %s, %s" $type [llength [dict get $spares $type]] [um $distance] \
                  [format "(%.1f, %.1f)" [um $x] [um $y]] $name $spare_name]
    }
}
puts "logic cells measured: [llength $logic], islands: [dict size $islands]"
