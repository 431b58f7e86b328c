# ----------------------------------------------------------------------------
# keepouts.tcl
# Macro halos and channel keep-outs
# ----------------------------------------------------------------------------

global block dbu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {int(round($::env(FLOORPLAN_MACRO_HALO) * $dbu))}]

proc to_microns {value} { expr {$value / double($::dbu)} }

# Whether an instance's signal pins lie on its upper or lower half.
proc pins_face {inst} {
    set box    [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set upper  0
    set lower  0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getBBox] yMin] > $middle} { incr upper } else { incr lower }
    }
    expr {$upper > $lower ? "up" : "down"}
}

# The bank read-data registers take the SRAM outputs on their D pins with no
# logic between, and the SRAM access leaves them little of the cycle for the
# wire. An inclusive region holds them in the channel that their bank faces,
# and the nets stay unbuffered, since a buffer there only adds delay.
proc hold_read_registers {banks box index} {
    set region [odb::dbRegion_create $::block "bank_channel_$index"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set count 0
    foreach bank $banks {
        foreach iterm [$bank getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            [$iterm getNet] setDoNotTouch 1
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                    $region addInst $inst
                    incr count
                }
            }
        }
    }
    utl::info FLW 942 "channel $index holds $count read-data registers of [join [lmap bank $banks { $bank getName }]]"
}

# ============================================================================
# Macro placer blockages
# ============================================================================
# The macro placer soft-blocks each fixed macro's surroundings and fills the
# channels with soft blockages too, which would keep the bank ports out of
# them. Those blockages are removed and replaced by the ones below.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getInstance] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
    }
}

# ============================================================================
# Halos, channels and gaps
# ============================================================================
# Macros on one side of the die's centre form a column. Between two neighbours whose pins face
# each other lies a channel, which holds the bank ports and their wiring, so
# other logic may fill it only up to a low density. Between neighbours back
# to back lies a narrow gap that gets no cells at all, unless the two halos
# already cover it.
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    dict lappend columns [expr {[$box xMin] + [$box xMax] < 2 * $die_center ? "west" : "east"}] $inst
}

set channels 0
dict for {side stack} $columns {
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stack]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        set bottom [expr {[[$lower getBBox] yMax] + $halo}]
        set top    [expr {[[$upper getBBox] yMin] - $halo}]
        set left   [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
        set right  [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
        set region [list [to_microns $left] [to_microns $bottom] [to_microns $right] [to_microns $top]]
        if {[pins_face $lower] eq "up" && [pins_face $upper] eq "down"} {
            create_blockage -region $region -max_density $::env(FLOORPLAN_CHANNEL_DENSITY)
            hold_read_registers [list $lower $upper] [list $left $bottom $right $top] $channels
            incr channels
        } elseif {$top > $bottom} {
            create_blockage -region $region
        }
    }
}
utl::info FLW 941 "keep-outs: halos of [to_microns $halo] um, $channels channels at $::env(FLOORPLAN_CHANNEL_DENSITY) % density"

# ============================================================================
# North reserve
# ============================================================================
# Cells above a column reach the spine only across the banks' tops or down
# the die margin, where global routing overflowed, so the reserve above the
# columns takes no cells.
set core [$block getCoreArea]
dict for {side stack} $columns {
    set left  [tcl::mathfunc::min {*}[lmap inst $stack { [$inst getBBox] xMin }]]
    set right [tcl::mathfunc::max {*}[lmap inst $stack { [$inst getBBox] xMax }]]
    set top   [expr {[tcl::mathfunc::max {*}[lmap inst $stack { [$inst getBBox] yMax }]] + $halo}]
    if {$top < [$core yMax]} {
        create_blockage -region [list [to_microns $left] [to_microns $top] [to_microns $right] [to_microns [$core yMax]]]
    }
}

cut_rows -halo_width_x [to_microns $halo] -halo_width_y [to_microns $halo]
