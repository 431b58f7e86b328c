# ----------------------------------------------------------------------------
# report_power.tcl
# Power of a layout stage at the typical corner
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] corner_sdc.tcl]

# Parasitics
# A routed layout takes its extracted parasitics and propagated clocks, an
# earlier stage the estimates of its placement or global route.
if {$::env(POWER_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_corner_sdc $::env(POWER_SDC) $::env(POWER_TYPICAL_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(POWER_SPEF)
} else {
    read_corner_sdc $::env(POWER_SDC) $::env(POWER_TYPICAL_SDC)
    if {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -$::env(POWER_PARASITICS)
}

# Activity
# Without a file, the tool's default activity stands on every input and
# register. The workload's activity file holds each pin's transitions per
# second and its share of time high, named with dots for the hierarchy and
# the pin, and only its table lines are read.
if {$::env(POWER_ACTIVITY) ne ""} {
    set source [open $::env(POWER_ACTIVITY)]
    set annotated 0
    while {[gets $source line] >= 0} {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
            set activity($name) [list [expr {$rate * 1e-9}] $duty]
        }
    }
    close $source
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($name)]} {
            lassign $activity($name) density duty
            set_power_activity -pins $pin -density $density -duty $duty
            incr annotated
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[info exists activity($name)]} {
            lassign $activity($name) density duty
            set_power_activity -input_ports $port -density $density -duty $duty
            incr annotated
        }
    }
    puts "annotated $annotated of [array size activity] pins and ports"
}

puts "activity [expr {$::env(POWER_ACTIVITY) eq "" ? "default" : $::env(POWER_ACTIVITY)}]"
report_power -digits 3
