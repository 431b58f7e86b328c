# ----------------------------------------------------------------------------
# post_cts.tcl
# Clock balance, port budgets and repair after the tree
# ----------------------------------------------------------------------------

global block dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] netlist_procs.tcl]

# ============================================================================
# Clocks without a tree
# ============================================================================
# The tree builder may leave a clock of ten registers or fewer on its port
# net, with no driven edge. Such a clock gets one buffer at its port.
foreach port {clk_core clk_ring} {
    set net   [[$block findBTerm $port] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} { incr sinks }
    }
    if {$sinks > 0} {
        insert_buffer -net $port -buffer_cell sg13g2_buf_8 -buffer_name ${port}_root -net_name ${port}_root_net
        utl::warn FLW 981 "$port had no tree at $sinks sinks and got a root buffer"
    }
}

# ============================================================================
# Root delay
# ============================================================================
# A revision that replaces another in the chip keeps its mean clock arrival.
# Where the tree comes out early, a cell at the port delays every sink of the
# clock alike (CLOCK_ROOT_DELAY, a list of clock and cell).
if {[info exists ::env(CLOCK_ROOT_DELAY)] && $::env(CLOCK_ROOT_DELAY) ne ""} {
    lassign $::env(CLOCK_ROOT_DELAY) port cell
    insert_buffer -net $port -buffer_cell $cell -buffer_name ${port}_delay -net_name ${port}_delay_net
    utl::info FLW 994 "$port: $cell at the port ahead of the tree"
}

# ============================================================================
# Port budgets against the tree
# ============================================================================
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# SRAM clock balance
# ============================================================================
# Routing moved the SRAM clock pins by up to 0.09 ns against their registers,
# so each pin is set to trail them by 0.05 ns here and judged again on global
# routes. The speed grade keeps the lead that its tree gives the SRAM clocks
# and only reports it.
set parasitics  -placement
set clock_trail [expr {$::env(SRAM_CLOCK_RULE) eq "trail" ? 0.05 : ""}]
source [file join [file dirname [info script]] sram_clock.tcl]

# ============================================================================
# SRAM input hold
# ============================================================================
# Global routing judges the SRAM pins again on its own parasitics, so the
# delay here keeps only a small reserve.
set hold_reserve 0.02
source [file join [file dirname [info script]] sram_hold.tcl]

# ============================================================================
# Repair
# ============================================================================
repair_timing_helper

# Hold repair puts its cells next to the ends it pads, some of them at a
# mouth, which they leave here.
hold_cells_out_of_mouths
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_wns -max
report_tns -max
report_wns -min
report_tns -min
