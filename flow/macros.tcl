# ----------------------------------------------------------------------------
# macros.tcl
# Bank and queue placement from the data flow
# ----------------------------------------------------------------------------

global db block dbu core die row_height

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band       [expr {int(round($::env(FLOORPLAN_BAND_HEIGHT) * $dbu))}]
set channel    [expr {int(round($::env(FLOORPLAN_CHANNEL_HEIGHT) * $dbu))}]
set gap        [expr {int(round($::env(FLOORPLAN_MACRO_GAP) * $dbu))}]

proc to_microns {value} { expr {$value / double($::dbu)} }

# Rounds a height up onto the row grid, so that rows end on macro edges.
proc on_row {y} {
    set lowest [$::core yMin]
    expr {$lowest + (($y - $lowest + $::row_height - 1) / $::row_height) * $::row_height}
}

# The edge of a master that holds its signal pins, read from its LEF.
proc pin_edge {master} {
    set lower 0
    set upper 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[[$mterm getBBox] yMin] < [$master getHeight] / 2} { incr lower } else { incr upper }
    }
    expr {$lower >= $upper ? "bottom" : "top"}
}

# The orientation that turns a master's pins to the given edge.
proc facing {master edge} {
    expr {[pin_edge $master] eq $edge ? "R0" : "MX"}
}

# ============================================================================
# Banks and queues by query
# ============================================================================
set banks  {}
set queues {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch [$master getName] {
        RM_IHPSG13_1P_512x64_c2_bm_bist {
            if {![regexp {u_bank_(\d+)} [$inst getName] -> index]} {
                utl::error FLW 921 "bank [$inst getName] has no bank number"
            }
            dict set banks $index $inst
        }
        RM_IHPSG13_2P_256x32_c2_bm_bist {
            if {![regexp {u_scheduler_([ab])} [$inst getName] -> port]} {
                utl::error FLW 922 "queue [$inst getName] belongs to no scheduler"
            }
            dict set queues $port $inst
        }
        default { utl::error FLW 923 "unexpected macro [$inst getName]" }
    }
}
if {[dict size $banks] != 8 || [dict size $queues] != 2} {
    utl::error FLW 924 "expected 8 banks and 2 queues, found [dict size $banks] and [dict size $queues]"
}

# The two banks of a pair share one write-data bus from the spine. They are
# paired by that bus, and the pairs are taken in bank order: the first two
# make the west column and the last two the east column, each pair with its
# lower-numbered bank on top.
set pairs {}
foreach index [lsort -integer [dict keys $banks]] {
    set bus [[[dict get $banks $index] findITerm {A_DIN[0]}] getNet]
    dict lappend pairs $bus $index
}
set pairs [lsort -integer -index 0 [dict values $pairs]]
foreach pair $pairs {
    if {[llength $pair] != 2} {
        utl::error FLW 925 "banks $pair do not share a write-data bus in pairs"
    }
}
set columns [list west [lrange $pairs 0 1] east [lrange $pairs 2 3]]

# Each queue goes under the column on the side of its scheduler's port.
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set queue_side {}
dict for {port queue} $queues {
    set box [[$block findBTerm port_${port}_valid] getBBox]
    dict set queue_side [expr {[$box xMin] < $die_center ? "west" : "east"}] $queue
}

# ============================================================================
# Columns
# ============================================================================
# From the bottom band upwards: the queue with its pins down, then per pair
# the lower bank with its pins up and the upper bank with its pins down,
# facing each other across a channel. Pairs stand back to back.
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [to_microns $x] [to_microns $y]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc column_x {side master} {
    if {$side eq "west"} { return [$::core xMin] }
    expr {[$::core xMax] - [$master getWidth]}
}

foreach {side column} $columns {
    set queue  [dict get $queue_side $side]
    set master [$queue getMaster]
    set y      [on_row [expr {[$core yMin] + $band}]]
    place_fixed $queue [column_x $side $master] $y [facing $master bottom]
    set top [expr {$y + [$master getHeight]}]

    foreach pair [lreverse $column] {
        lassign $pair upper_index lower_index
        set upper  [dict get $banks $upper_index]
        set lower  [dict get $banks $lower_index]
        set master [$upper getMaster]
        set x      [column_x $side $master]

        set y [on_row [expr {$top + $gap}]]
        place_fixed $lower $x $y [facing $master top]
        set channel_bottom [expr {$y + [$master getHeight]}]

        set y [on_row [expr {$channel_bottom + $channel}]]
        place_fixed $upper $x $y [facing $master bottom]
        set top [expr {$y + [$master getHeight]}]
    }
    if {$top > [$core yMax]} {
        utl::error FLW 926 "the $side column reaches [to_microns $top] um, above the core"
    }
    utl::info FLW 927 "$side column: macro stack from [to_microns [$core yMin]] + [to_microns $band] to [to_microns $top] um"
}
