# ----------------------------------------------------------------------------
# load_timing.tcl
# Layout database and constraints at one corner
# ----------------------------------------------------------------------------

# One corner is loaded at a time, so that the totals are that corner's own.
source $::env(FLOW_SETTINGS)
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed layout is timed on its extracted parasitics, with propagated
# clocks and port budgets against the tree. The parasitics are read again
# after the constraints, whose loads would otherwise stay untimed.
set routed [expr {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""}]
if {$routed} {
    read_spef $::env(TIMING_SPEF)
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(TIMING_SPEF)
} else {
    estimate_parasitics -placement
}
