# ----------------------------------------------------------------------------
# reset_tree.tcl
# Buffer trees for the synchronized resets
# ----------------------------------------------------------------------------

global db block

set db    [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] netlist_procs.tcl]

proc is_repeater {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The net behind the buffers that lead to a pin. A port's own input buffer
# stays.
proc tree_root {net} {
    while {1} {
        set driver [driver_term $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return $net }
        set input [[[$driver getInst] findITerm A] getNet]
        if {[llength [$input getBTerms]]} { return $net }
        set net $input
    }
}

proc count_leaves {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr count [count_leaves [[output_term $inst] getNet]]
        } else {
            incr count
        }
    }
    return $count
}

# Removes the buffers below a net and returns its leaf loads with their
# places. Logic that reads the reset through an inverter is a leaf.
proc collect_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set inner [[output_term $inst] getNet]
            set loads [concat $loads [collect_loads $inner]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $inner
        } else {
            lassign [$inst getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    return $loads
}

proc split_by_location {items limit} {
    set count [llength $items]
    if {$count <= $limit} { return [list $items] }
    set groups [expr {($count + $limit - 1) / $limit}]
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set left   [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
    concat [split_by_location [lrange $sorted 0 [expr {$left - 1}]] $limit] \
           [split_by_location [lrange $sorted $left end] $limit]
}

# ============================================================================
# Reset roots
# ============================================================================
# Each synchronized reset leaves its reset_sync through the test_mode bypass
# and reaches several thousand RESET_B pins. Placement buffers it for slew
# alone, which in the first placement left chains of up to 31 buffers and
# missed recovery by 4 ns.
set roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set root [tree_root [$pin getNet]]
    if {![dict exists $roots $root]} {
        dict set roots $root [count_leaves $root]
    }
}

# ============================================================================
# Trees
# ============================================================================
# The loads are split by location into groups of at most eight, the
# library's fanout limit, each behind a buffer at the group's centre, level by
# level up to the root. Higher levels drive longer wires and get larger cells.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

dict for {root leaves} $roots {
    if {$leaves <= 8} continue
    set root_name [$root getName]
    set items     [collect_loads $root]
    set sinks     [llength $items]
    set prefix    "reset_tree_[string map {. _ \[ _ \] _ \\ {} $ {}} $root_name]"
    set level     0
    set buffers   0
    while {[llength $items] > 8} {
        set master [$db findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]]
        set next   {}
        set index  0
        foreach group [split_by_location $items 8] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
            set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_$index"]
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block "${prefix}_net_${level}_$index"]
            $net setSigType SIGNAL
            [$buffer findITerm X] connect $net
            foreach item $group {
                set pin [lindex $item 0]
                $pin disconnect
                $pin connect $net
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        incr buffers $index
        set items $next
        incr level
    }
    foreach item $items {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect $root
    }
    utl::info FLW 962 "reset tree on $root_name: $sinks loads, $buffers buffers in $level levels"
}

global_connect
