# ----------------------------------------------------------------------------
# post_cts_spare.tcl
# Strong cells at the top of the clk_core tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] post_cts.tcl]

# ============================================================================
# Top of the tree
# ============================================================================
# The tree builder drives the long wires of its upper levels with weak cells
# in some builds, which delays every sink alike. The cells of the upper
# levels (CLOCK_TOP_LEVELS) take the strongest buffer or inverter.
set strong {buf sg13g2_buf_16 inv sg13g2_inv_16}
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_([0-9]+)_.*clk_core$} [$inst getName] -> level]} continue
    if {$level >= $::env(CLOCK_TOP_LEVELS)} continue
    set master [[$inst getMaster] getName]
    set kind   [expr {[string match sg13g2_inv_* $master] ? "inv" : "buf"}]
    if {$master eq [dict get $strong $kind]} continue
    replace_cell [$inst getName] [dict get $strong $kind]
    incr resized
}
utl::info FLW 996 "clk_core tree: $resized cells of the top $::env(CLOCK_TOP_LEVELS) levels resized"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
