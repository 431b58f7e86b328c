# ----------------------------------------------------------------------------
# sram_hold.tcl
# Hold delay for the SRAM inputs behind the grant registers
# ----------------------------------------------------------------------------

# The caller sources netlist_procs.tcl and sets parasitics, the option of
# estimate_parasitics, and hold_reserve, the slack in ns to keep beyond
# HOLD_SLACK_MARGIN.

global block dbu mouths mouth_reach

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Channel mouths
# ============================================================================
# A channel's wires enter the spine at its mouth, which must keep its tracks
# for them. The channels are the soft blockages left by placement. A hold
# cell within 40 um of a mouth is moved 50 um away from it, on the side of
# the mouth where it stands, so that legalization keeps it out of reach.
set core        [$block getCoreArea]
set mouth_reach [expr {int(40 * $dbu)}]
set mouths      {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box  [$blockage getBBox]
    set west [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]}]
    lappend mouths [list [expr {$west ? [$box xMax] : [$box xMin]}] [expr {$west ? 1 : -1}] \
                        [expr {[$box yMin] - $mouth_reach / 2}] [expr {[$box yMax] + $mouth_reach / 2}]]
}

# A place in database units moved out of reach of every mouth.
proc out_of_mouths {x y} {
    foreach mouth $::mouths {
        lassign $mouth edge spine_side bottom top
        if {$y < $bottom || $y > $top || abs($x - $edge) >= $::mouth_reach} continue
        set side [expr {($x - $edge) * $spine_side >= 0 ? $spine_side : -$spine_side}]
        set x    [expr {$edge + $side * $::mouth_reach * 5 / 4}]
    }
    list $x $y
}

proc hold_cells_out_of_mouths {} {
    set moved 0
    foreach inst [$::block getInsts] {
        if {![string match *hold* [$inst getName]] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        set place [out_of_mouths $x $y]
        if {[lindex $place 0] != $x} {
            $inst setLocation {*}$place
            incr moved
        }
    }
    utl::info FLW 986 "$moved hold cells moved out of the channel mouths"
}

# ============================================================================
# SRAM input hold at the grant registers
# ============================================================================
# The SRAM inputs ask for up to 1.2 ns of hold at the slow corner. The delay
# goes right behind the cell that drives each input from the spine, the grant
# register or the gate after it, ahead of any buffers that lead the net into
# the channel. Hold repair would put its cells at the pins, in the channel and
# its mouth. The delay cells drive only the branches of the driver's net that
# lead to the SRAM pins: the driver's other loads, which may lie on setup
# paths, stay on the driver, and the weak delay cell drives no more than the
# branch. A driver gets delay cells until every SRAM pin it reaches meets the
# margin with the reserve that the caller gives.
set hold_target [expr {$::env(HOLD_SLACK_MARGIN) + $hold_reserve}]
set hold_cells  0
for {set round 0} {$round < 10} {incr round} {
    set short    {}
    set branches {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[string match *CLK [[$iterm getMTerm] getName]]} continue
            set slack [get_property [sta_pin $iterm] slack_min]
            if {$slack >= $hold_target} continue
            set driver [launching_cell $iterm]
            if {$driver eq "NULL"} continue
            if {![dict exists $short $driver] || $slack < [dict get $short $driver]} {
                dict set short $driver $slack
            }
            set branch [sta_pin [branch_pin $iterm]]
            if {![dict exists $branches $driver] || $branch ni [dict get $branches $driver]} {
                dict lappend branches $driver $branch
            }
        }
    }
    if {![dict size $short]} break
    utl::info FLW 984 [format "hold round %d: %d drivers short, worst %.3f ns" \
                           $round [dict size $short] [tcl::mathfunc::min {*}[dict values $short]]]
    dict for {driver slack} $short {
        set cell [expr {$hold_target - $slack > 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
        set name "[string map {\\ {} . _ \[ _ \] _ $ _} [[$driver getInst] getName]]_hold"
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [dict get $branches $driver] \
            -location [in_microns [out_of_mouths $x $y]] -buffer_name $name -net_name ${name}_net
        incr hold_cells
    }
    estimate_parasitics $parasitics
}
utl::info FLW 985 "SRAM input hold: $hold_cells delay cells behind the grant registers"
