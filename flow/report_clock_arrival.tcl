# ----------------------------------------------------------------------------
# report_clock_arrival.tcl
# Mean clock arrival at the registers of each clock
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
set corner $::env(ARRIVAL_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] corner_sdc.tcl]

set ::clock_tree_built 1
read_corner_sdc $::env(ARRIVAL_SDC) $::env(ARRIVAL_CORNER_SDC)
set_propagated_clock [all_clocks]
if {$::env(ARRIVAL_SPEF) ne ""} {
    read_spef $::env(ARRIVAL_SPEF)
} else {
    estimate_parasitics -$::env(ARRIVAL_PARASITICS)
}

# Arrival
# The late rising arrival at the clock pin of every register of the clock,
# clock gates and SRAM pins aside.
foreach clock {clk_core clk_ring} {
    set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    set total 0.0
    set least 1e9
    set most -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        set least [expr {min($least, $arrival)}]
        set most  [expr {max($most, $arrival)}]
    }
    if {![llength $pins]} {
        utl::error FLW 993 "$clock reaches no register"
    }
    puts [format "arrival %s %s: mean %.3f ns, least %.3f, most %.3f, %d registers" \
              $clock $corner [expr {$total / [llength $pins]}] $least $most [llength $pins]]
}
