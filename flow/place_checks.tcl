# ----------------------------------------------------------------------------
# place_checks.tcl
# Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------------

global block dbu faults

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# The later checks read the placed layout and netlist in other tools.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

proc fault {text} {
    lappend ::faults $text
    puts "place check: $text"
}

# ============================================================================
# Constraints
# ============================================================================
# The constraints are read once more with queries that fail on no match, so a
# name that matches nothing stops the flow instead of passing as a warning.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query strict_$query
    proc $query {args} [format {
        set found [strict_%1$s {*}$args]
        if {[llength $found] == 0} { fault "constraint matches nothing: %1$s $args" }
        return $found
    } $query]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename strict_$query $query
}

set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
    fault "constraint gaps, see $report:\n[join [lrange [split $text \n] 0 9] \n]"
}

# ============================================================================
# Macros
# ============================================================================
set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} { fault "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fault "macro $name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

if {[catch {check_placement -verbose} message]} { fault "illegal placement: $message" }

# ============================================================================
# Supplies
# ============================================================================
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_pins < 10} { fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            incr open_pins
        }
    }
}
if {$open_pins >= 10} { fault "$open_pins supply pins unconnected in all" }

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt} message]} {
        fault "supply net $net is not connected throughout: $message"
    }
}

if {[llength $faults]} {
    utl::error FLW 931 "[llength $faults] placement check faults"
}
utl::info FLW 932 "placement checks passed"
