# ----------------------------------------------------------------------------
# spare_eco.tcl
# Metal-only change on spare cells of a routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
    puts $::report $text
    puts "eco: $text"
}

# The database escapes the brackets of flattened names.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc find_inst {name} {
    if {![dict exists $::instances $name]} { error "no instance $name in the start layout" }
    dict get $::instances $name
}

# Cells and places before the edit
set base_layers {}
foreach inst [$block getInsts] {
    lappend base_layers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Netlist edit
# ============================================================================
# A reference names a new net or the net that a pin has before the edit, so
# that the lines can come in any order.
# The change updates routes of the global route stage, on its layer capacity.
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

set lines {}
set edit [open $::env(ECO_EDIT)]
foreach line [split [read $edit] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines $line
}
close $edit

set touched [dict create]
set before  [dict create]
foreach line $lines {
    lassign $line kind name pin ref
    if {$kind ne "pin"} continue
    lassign [split $ref :] ref_kind ref_inst ref_pin
    if {$ref_kind eq "old"} {
        set net [[[find_inst $ref_inst] findITerm $ref_pin] getNet]
        if {$net eq "NULL"} { error "$ref_inst/$ref_pin is on no net" }
        dict set before $ref $net
    }
}

foreach line $lines {
    lassign $line kind name pin ref
    switch $kind {
        net {
            if {[$block findNet $name] ne "NULL"} { error "net $name exists" }
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            dict set touched $name $net
        }
        pin {
            set inst  [find_inst $name]
            $inst setDoNotTouch 0
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "$name has no pin $pin" }
            if {[dict exists $before $ref]} {
                set net [dict get $before $ref]
            } else {
                set net [$block findNet [lindex [split $ref :] 1]]
                if {$net eq "NULL"} { error "no net for $ref" }
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] $old
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched [$net getName] $net
            note "$name/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
        }
        default { error "unknown edit line: $line" }
    }
}

# A metal-only change keeps every cell where it was.
set after {}
foreach inst [$block getInsts] {
    lappend after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$after ne $base_layers} { error "the edit changed a cell or its place" }
note "cells: [llength $after], unchanged"

# ============================================================================
# Routing of the touched nets
# ============================================================================
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets to reroute: [dict size $touched]"
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Antenna diodes would be new cells, so a violation stops the change.
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
    error "the rerouted nets break the antenna rules"
}
if {![design_is_routed]} { error "the change left unrouted nets" }

# The detour through the spares at the slow corner
estimate_parasitics -global_routing
foreach name [split $::env(ECO_TIMED_PINS)] {
    report_checks -path_delay max -through [get_pins $name] -fields {capacitance slew} -digits 3
}

close $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
