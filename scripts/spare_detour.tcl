# ----------------------------------------------------------------------------
# spare_detour.tcl
# Delay of a detour through two spare gates
# ----------------------------------------------------------------------------

# A metal-only change that puts two spare gates into an existing path sends
# the signal out to an island and back. The detour is built in memory on the
# routed database: the load pin DETOUR_LOAD leaves its net, which now drives
# the spare AND gate (other input on the island's high tie), whose output
# drives the spare OR gate (other input left on its low tie), whose output
# drives the load. Both gates pass the signal unchanged. The arrival at the
# load is compared before and after at the slow corner, on placement
# parasitics for every net, so that both figures rest on the same estimate.
#
# Without DETOUR_LOAD, the detour starts at a flip-flop output: the load is
# the input, driven straight by a flip-flop, of the gate outside the bank
# channels that lies farthest (Manhattan distance between centres) from its
# nearest spare AND gate, and that gate's island gives the OR gate and the
# high tie. A change from a weak gate leads through the island's buffer
# instead.
source [file join [file dirname [info script]] ../flow/load_timing.tcl]

set block [ord::get_db_block]
proc detour_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc detour_is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}
if {$::env(DETOUR_LOAD) eq ""} {
    set ands     {}
    set band_top [[$block getCoreArea] yMax]
    set columns  {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set band_top [expr {min($band_top, [$box yMin])}]
            if {![string match *u_queue* [$inst getName]]} { lappend columns [list [$box xMin] [$box xMax]] }
        } elseif {[regexp {^spare_(\d+)_and_(\d+)$} [$inst getName] -> island index]} {
            lappend ands [concat [detour_center $inst] [list $island $index]]
        }
    }
    if {![llength $ands]} { error "no spare AND gate (spare_<island>_and_<index>) in the layout" }
    set farthest -1
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
        if {[detour_is_register $inst] || [$inst findITerm GATE] ne "NULL"} continue
        lassign [detour_center $inst] x y
        set in_channel 0
        if {$y > $band_top} {
            foreach column $columns {
                if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} { set in_channel 1 }
            }
        }
        if {$in_channel} continue
        set pin ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [detour_is_register [$other getInst]]} { set pin [[$iterm getMTerm] getName] }
            }
            if {$pin ne ""} break
        }
        if {$pin eq ""} continue
        set nearest {}
        foreach spare $ands {
            lassign $spare spare_x spare_y island index
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $island $index] }
        }
        if {[lindex $nearest 0] > $farthest} {
            set farthest [lindex $nearest 0]
            set choice [list [$inst getName] $pin {*}[lrange $nearest 1 2]]
        }
    }
    if {$farthest < 0} { error "no logic cell outside the channels with an input driven by a flip-flop" }
    lassign $choice cell pin island index
    puts [format "detour  cell %s, %.1f um from spare_%s_and_%s" $cell [expr {$farthest / double([$block getDbUnitsPerMicron])}] $island $index]
    set ::env(DETOUR_LOAD) "$cell/$pin"
    set ::env(DETOUR_AND)  spare_${island}_and_$index
    set ::env(DETOUR_OR)   spare_${island}_or_0
    set ::env(DETOUR_HIGH) spare_${island}_tie_high_0_out
}
set load  [$block findITerm $::env(DETOUR_LOAD)]
set first [$block findInst $::env(DETOUR_AND)]
set last  [$block findInst $::env(DETOUR_OR)]
set high  [$block findNet $::env(DETOUR_HIGH)]
foreach {name object} [list load $load first $first last $last high $high] {
    if {$object eq "NULL"} { error "no $name object for the detour" }
}

proc arrival {} {
    estimate_parasitics -placement
    get_property [get_pins $::env(DETOUR_LOAD)] arrival_max
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

set before [arrival]
set net    [$load getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
}

# Detour. The spares are kept from the repairs by dont_touch, which the
# edit lifts.
$first setDoNotTouch 0
$last setDoNotTouch 0
$load disconnect
[$first findITerm A] disconnect
[$first findITerm A] connect $net
[$first findITerm B] disconnect
[$first findITerm B] connect $high
set middle [odb::dbNet_create $block detour_middle]
[$first findITerm X] connect $middle
[$last findITerm A] disconnect
[$last findITerm A] connect $middle
set output [odb::dbNet_create $block detour_output]
[$last findITerm X] connect $output
$load connect $output

set after [arrival]
lassign [location [$driver getInst]] driver_x driver_y
lassign [location $first] island_x island_y
puts [format "detour  driver %s at (%.1f, %.1f), island at (%.1f, %.1f), %.1f um away" \
          [[$driver getInst] getName] $driver_x $driver_y $island_x $island_y \
          [expr {hypot($island_x - $driver_x, $island_y - $driver_y)}]]
puts [format "detour  arrival at %s: %.3f ns before, %.3f ns after, detour %.3f ns" \
          $::env(DETOUR_LOAD) $before $after [expr {$after - $before}]]
report_checks -path_delay max -through [get_pins $::env(DETOUR_LOAD)] -fields {capacitance slew} -digits 3
