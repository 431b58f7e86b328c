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
source [file join [file dirname [info script]] ../flow/load_timing.tcl]

set block [ord::get_db_block]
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
