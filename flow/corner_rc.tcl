# ----------------------------------------------------------------------------
# corner_rc.tcl
# Wire capacitance of the estimates scaled per corner
# ----------------------------------------------------------------------------

# The sign-off command extracts the routed layout once and scales the wire
# capacitance by corner: by 1.12 at the slow corner and by 0.88 at the fast
# one. The platform's estimates use one set of values for every corner, so
# the repairs see the slow corner's wires 12% lighter than sign-off does,
# and a weak cell driving a long net meets the repair's margin yet misses it
# at sign-off. Where CORNER_RC_SCALE gives pairs of corner and factor, the
# layer and wire values of the platform's setRC.tcl are set again for each
# such corner with the capacitance scaled, in the stages that
# CORNER_RC_STAGES names (place, cts and grt by default). The caller sets
# corner_rc_stage.
set corner_rc_stages [expr {[info exists ::env(CORNER_RC_STAGES)] ? $::env(CORNER_RC_STAGES) : "place cts grt"}]
if {[info exists ::env(CORNER_RC_SCALE)] && [llength $::env(CORNER_RC_SCALE)] &&
    $corner_rc_stage in $corner_rc_stages} {
    set ::corner_rc_calls {}
    rename set_layer_rc corner_rc_set_layer_rc
    rename set_wire_rc  corner_rc_set_wire_rc
    proc set_layer_rc {args} { lappend ::corner_rc_calls [list corner_rc_set_layer_rc $args] }
    proc set_wire_rc  {args} { lappend ::corner_rc_calls [list corner_rc_set_wire_rc $args] }
    source $::env(PLATFORM_DIR)/setRC.tcl
    rename set_layer_rc {}
    rename set_wire_rc  {}
    rename corner_rc_set_layer_rc set_layer_rc
    rename corner_rc_set_wire_rc  set_wire_rc
    foreach {corner factor} $::env(CORNER_RC_SCALE) {
        set scaled 0
        foreach call $::corner_rc_calls {
            lassign $call command arguments
            set command [string map {corner_rc_ {}} $command]
            set position [lsearch -exact $arguments -capacitance]
            if {$position >= 0} {
                set value [lindex $arguments [expr {$position + 1}]]
                set arguments [lreplace $arguments [expr {$position + 1}] [expr {$position + 1}] \
                                   [expr {$value * $factor}]]
                incr scaled
            }
            $command -corner $corner {*}$arguments
        }
        utl::info FLW 947 "corner $corner: $scaled wire and layer capacitances of the estimates scaled by $factor"
    }
}
