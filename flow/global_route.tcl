# ----------------------------------------------------------------------------
# global_route.tcl
# Layer capacity and SRAM input hold before global routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_layers.tcl]
set corner_rc_stage grt
source [file join [file dirname [info script]] corner_rc.tcl]

# ============================================================================
# SRAM clocks and input hold on global routes
# ============================================================================
# On global routes the SRAM clock pins moved by up to 0.09 ns against their
# registers, and the SRAM inputs lost up to 0.3 ns of the hold slack that the
# estimates after the tree gave them. Both are judged again here, before the
# stage's own repair would pad the pins in the channels, with the same steps
# as after the tree. Extraction moved the clock pins by up to 0.08 ns more,
# so they keep that much lag here.
global block dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] netlist_procs.tcl]

global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set parasitics  -global_routing
set clock_trail [expr {$::env(SRAM_CLOCK_RULE) eq "trail" ? 0.08 : ""}]
source [file join [file dirname [info script]] sram_clock.tcl]

set hold_reserve 0.08
source [file join [file dirname [info script]] sram_hold.tcl]
hold_cells_out_of_mouths
detailed_placement
