# ----------------------------------------------------------------------------
# eco.tcl
# Functional ECO on a released routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] netlist_procs.tcl]

# ============================================================================
# Released layout
# ============================================================================
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
    if {![dict exists $::instances $name]} { error "no instance $name in the released layout" }
    dict get $::instances $name
}

# Cells that drive nothing in the release are left alone by the sweep.
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    expr {$outputs > 0}
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![is_register $inst] && [$inst findITerm GCLK] eq "NULL"}
}

set idle_before {}
foreach inst [$block getInsts] {
    if {[is_logic $inst] && [drives_nothing $inst]} { lappend idle_before [$inst getName] }
}
note "released cells that drive nothing: [llength $idle_before]"

# ============================================================================
# Incremental routing from here
# ============================================================================
# The edit updates routes that the global route stage made, so it routes on
# that stage's layer capacity (route_layers.tcl), not on the larger reserve
# that placement keeps, under which the released routes themselves stand
# over the capacity.
source [file join [file dirname [info script]] route_layers.tcl]
remove_fillers
global_route -start_incremental

# ============================================================================
# Netlist edit
# ============================================================================
set touched_nets [dict create]
set new_cells {}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched_nets [$net getName] $net }
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    touch $net
    return $net
}

# A reference names a new net, the net that a released cell drives, or an
# input port, which is taken after its input buffer.
proc resolve {ref} {
    lassign [split $ref :] kind name pin
    switch $kind {
        net { return [new_net $name] }
        old {
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "$name/$pin drives no net" }
            return $net
        }
        in {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} { error "no port $name" }
            set net [$bterm getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set net [[output_term [[lindex $loads 0] getInst]] getNet]
            }
            return $net
        }
    }
    error "unknown reference $ref"
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set edit [open $::env(ECO_EDIT)]
set sinks 0
foreach line [split [read $edit] "\n"] {
    if {$line eq ""} continue
    lassign $line kind name field ref
    switch $kind {
        cell {
            set master [[ord::get_db] findMaster $field]
            if {$master eq "NULL"} { error "no cell $field" }
            set inst [odb::dbInst_create $block $master $name]
            dict set instances $name $inst
            lappend new_cells $inst
        }
        out  { connect [find_inst $name] $field [new_net $ref] }
        pin  { connect [find_inst $name] $field [resolve $ref] }
        sink {
            connect [find_inst $name] $field [resolve $ref]
            incr sinks
        }
        default { error "unknown edit line: $line" }
    }
}
close $edit
note "new cells: [llength $new_cells], reconnected register inputs: $sinks"

# Logic left without loads
set removed {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        if {[is_logic $inst] && [lsearch -exact $idle_before [$inst getName]] < 0 && [drives_nothing $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                touch $net
                $iterm disconnect
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
}
note "removed cells: [llength $removed]"
foreach line $removed { puts $report "  removed $line" }

set emptied 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { dict unset touched_nets $name; continue }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
note "nets left empty and deleted: $emptied"
global_connect

# ============================================================================
# Placement of the new cells
# ============================================================================
# A new cell starts at the mean of the released cells on its nets, and cells
# that meet only new cells take the mean of those. The legalizer then moves
# only the new cells, with every released cell locked where it stands.
proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
foreach inst $new_cells { dict unset placed [$inst getName] }

for {set pass 0} {$pass < 20} {incr pass} {
    set waiting 0
    foreach inst $new_cells {
        if {[dict exists $placed [$inst getName]] && $pass > 0} continue
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            if {![dict exists $placed [$other getName]]} continue
            lassign [$other getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} { incr waiting; continue }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {!$waiting} break
}
if {$waiting} { error "$waiting new cells have no placed neighbour" }

set statuses [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
check_placement

# ============================================================================
# Timing repair of the new logic
# ============================================================================
# The new cells come from synthesis at unit size, placed next to loads that
# may lie far apart. Repair may resize and buffer only them and their new
# nets: every released cell and every net that the edit left alone is held,
# and the released cells stay locked, because the repair legalizes the cells
# that it resizes and would otherwise push their neighbours aside.
set released_names [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
        dict set released_names [$inst getName] 1
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}

set new_names [lmap inst $new_cells { $inst getName }]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Repair may also have removed new buffers.
set new_cells {}
foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend new_cells $inst }
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $released_names [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
        lappend repair_cells $inst
    }
}
note "new cells removed by repair: [expr {[llength $new_names] - [llength $new_cells]}], repair cells: [llength $repair_cells]"
foreach inst [concat $new_cells $repair_cells] {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# The repair buffers are legalized with the released cells still locked.
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
check_placement
set new_cells [concat $new_cells $repair_cells]



# ============================================================================
# Routing of the touched nets
# ============================================================================
# Repair may have removed some of the touched nets.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched_nets $name
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
note "nets to reroute: [dict size $touched_nets]"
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
set route_args [concat $route_args -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]

detailed_route {*}$route_args

# Long rerouted nets can break the antenna rules again.
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    if {![check_antennas]} break
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} { error "the ECO left unrouted nets" }

note "cells after the edit: [llength [$block getInsts]]"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
