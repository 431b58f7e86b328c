# ----------------------------------------------------------------------------
# view_sdc.tcl
# One mode's constraints resolved on the routed block
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

# ============================================================================
# Corners
# ============================================================================
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
define_corners {*}$corners
foreach corner $corners {
    set kind [lindex [split $corner _] 0]
    foreach lib $::env([string toupper $kind]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEW_DB)

# ============================================================================
# Constraints
# ============================================================================
# The port budgets count from the mean clock arrival at every corner, so the
# parasitics are read before the constraints and again after their loads.
proc read_parasitics {corners} {
    foreach corner $corners {
        read_spef -corner $corner $::env(VIEW_SPEF_STEM)_$corner.spef
    }
}

read_parasitics $corners
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]
read_parasitics $corners

write_sdc $::env(VIEW_SDC)
