# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell islands for metal-only changes
# ----------------------------------------------------------------------------

global db block dbu row_ys row_height site_width island_rows spare_rows spare_taken spare_vias \
       spare_keepouts spare_mouths

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ============================================================================
# Settings
# ============================================================================
# Spare cells of each island type, with the value their inputs are tied to.
# A metal-only change here carries a few register bits with reset and scan,
# their enable and decode logic, a counter's compare and a constant (the tie
# cells), and ECO 1 added mostly NAND2, OAI21, NOR2, NAND2B (a NAND2 and an
# inverter) and AOI21. Mouth islands serve the channel logic and carry more
# registers and multiplexers.
#   type          cell             tie  grid  mouth
set spare_mix {
    register      sg13g2_sdfrbp_1  0    1     2
    nand          sg13g2_nand2_1   1    2     2
    nor           sg13g2_nor2_1    0    1     1
    and           sg13g2_and2_1    0    1     1
    or            sg13g2_or2_1     0    1     1
    xor           sg13g2_xor2_1    0    1     1
    xnor          sg13g2_xnor2_1   0    1     1
    inverter      sg13g2_inv_1     0    1     1
    multiplexer   sg13g2_mux2_1    0    1     2
    and_or_invert sg13g2_a21oi_1   0    1     1
    or_and_invert sg13g2_o21ai_1   1    1     1
    buffer        sg13g2_buf_4     0    1     1
}
set tie_cells   {0 sg13g2_tielo 1 sg13g2_tiehi}
set tie_names   {0 low 1 high}
set tie_outputs {0 L_LO 1 L_HI}
set tie_fanout  8

# The mix scale serves the floorplan check's own test and stays 1 otherwise.
set mix_scale [expr {[info exists ::env(SPARE_MIX_SCALE)] ? $::env(SPARE_MIX_SCALE) : 1}]
lassign $::env(SPARE_ISLAND_PITCH) pitch_x pitch_y
set island_rows     $::env(SPARE_ISLAND_ROWS)
set mouth_clearance [expr {round($::env(SPARE_MOUTH_CLEARANCE) * $dbu)}]

proc spare_microns {value} { expr {$value / double($::dbu)} }
proc spare_dbu {value} { expr {int(round($value * $::dbu))} }

# ============================================================================
# Outline
# ============================================================================
set macros      {}
set die_center  [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set spine_left  [$core xMin]
set spine_right [$core xMax]
set band_top    [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set band_top [expr {min($band_top, [$box yMin])}]
    if {[$box xMin] == [$core xMin]} { set spine_left  [expr {max($spine_left,  [$box xMax])}] }
    if {[$box xMax] == [$core xMax]} { set spine_right [expr {min($spine_right, [$box xMin])}] }
}

set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys     [lsort -integer [dict keys $spare_rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Taken x ranges of each row
proc spare_take {table x1 y1 x2 y2} {
    upvar #0 $table taken
    foreach y $::row_ys {
        if {$y < $y2 && $y + $::row_height > $y1} { dict lappend taken $y [list $x1 $x2] }
    }
}

# Blockages, the channels' among them, and macros with their halos take no
# spare, nor do cells placed before, such as tap cells.
set spare_taken {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_take spare_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        spare_take spare_taken [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
        spare_take spare_taken [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# A supply via stack blocks Metal2 to Metal5 over the pins below it, so no
# spare stands under one. The stacks near the spine's edges and the channel
# mouths are removed after this hook (mouth_vias.tcl) and don't count.
set edge  [spare_dbu $::env(SPINE_VIA_CLEARANCE)]
set reach [spare_dbu $::env(MOUTH_VIA_CLEARANCE)]
set cleared [list [list $spine_left [expr {$spine_left + $edge}] $band_top [$core yMax]] \
                  [list [expr {$spine_right - $edge}] $spine_right $band_top [$core yMax]]]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0} continue
    set box [$blockage getBBox]
    set x   [expr {[$box xMin] == [$core xMin] ? [$box xMax] : [$box xMin]}]
    lappend cleared [list [expr {$x - $reach}] [expr {$x + $reach}] [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
}

set spare_vias {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set kept 1
            foreach window $cleared {
                lassign $window left right bottom top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set kept 0 }
            }
            if {$kept} { spare_take spare_vias [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }
    }
}

# ============================================================================
# Keep-outs and mouths
# ============================================================================
# The global placement keep-outs of the notches and the macros' inner
# corners (place_keepouts.tcl) exist only in the placement stage, so they are
# rebuilt here as rectangles.
proc spare_pins_face {inst} {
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

set notch_height [spare_dbu [lindex $::env(NOTCH_KEEPOUT) 0]]
set corner_reach [spare_dbu [lindex $::env(CORNER_KEEPOUT) 0]]
set spare_keepouts {}
foreach inst $macros {
    set box  [$inst getBBox]
    set west [expr {[$box xMin] + [$box xMax] < 2 * $die_center}]
    set x    [expr {$west ? [$box xMax] : [$box xMin]}]
    if {[spare_pins_face $inst] eq "up"} {
        set y1 [$box yMax]
        set y2 [expr {[$box yMax] + $corner_reach}]
    } else {
        set y1 [expr {[$box yMin] - $corner_reach}]
        set y2 [$box yMin]
    }
    lappend spare_keepouts [list [expr {$x - $corner_reach}] $y1 [expr {$x + $corner_reach}] $y2]

    if {[string match *u_queue* [$inst getName]]} {
        set x1 [expr {$west ? [$box xMax] : $spine_right}]
        set x2 [expr {$west ? $spine_left : [$box xMin]}]
        lappend spare_keepouts [list $x1 [$box yMin] $x2 [expr {[$box yMin] + $notch_height}]]
    }
}

# A channel's mouth is its partial blockage's edge on the spine.
set spare_mouths {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0} continue
    set box [$blockage getBBox]
    set x   [expr {[$box xMin] == [$core xMin] ? [$box xMax] : [$box xMin]}]
    lappend spare_mouths [list $x [$box yMin] [$box yMax]]
}

# ============================================================================
# Island search
# ============================================================================
proc spare_overlaps {table y x1 x2} {
    if {![dict exists $table $y]} { return 0 }
    foreach interval [dict get $table $y] {
        if {[lindex $interval 0] < $x2 && [lindex $interval 1] > $x1} { return 1 }
    }
    return 0
}

proc spare_mouth_distance {x1 y1 x2 y2} {
    set nearest inf
    foreach mouth $::spare_mouths {
        lassign $mouth x bottom top
        set dx [expr {max(0, $x - $x2, $x1 - $x)}]
        set dy [expr {max(0, $bottom - $y2, $y1 - $top)}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    return $nearest
}

# Places of an island's cells from its lower left corner, packed row by row
# up to its width, or nothing where a site is taken or the island would
# touch a keep-out or come near a mouth.
proc spare_fit {x0 row_index widths width clearance} {
    set cells  {}
    set x      $x0
    set bottom [lindex $::row_ys $row_index]
    set y      $bottom
    foreach cell_width $widths {
        if {$x + $cell_width > $x0 + $width} {
            set next [lindex $::row_ys [incr row_index]]
            if {$next eq "" || $next != $y + $::row_height} { return {} }
            set y $next
            set x $x0
        }
        set orient ""
        foreach segment [dict get $::spare_rows $y] {
            lassign $segment left right row_orient
            if {$x >= $left && $x + $cell_width <= $right} { set orient $row_orient }
        }
        if {$orient eq "" || [spare_overlaps $::spare_taken $y $x [expr {$x + $cell_width}]] ||
            [spare_overlaps $::spare_vias $y $x [expr {$x + $cell_width}]]} {
            return {}
        }
        lappend cells [list $x $y $orient]
        incr x $cell_width
    }
    set top   [expr {$y + $::row_height}]
    set right [expr {$x0 + $width}]
    foreach keepout $::spare_keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$x1 < $right && $x2 > $x0 && $y1 < $top && $y2 > $bottom} { return {} }
    }
    if {[spare_mouth_distance $x0 $bottom $right $top] < $clearance} { return {} }
    return $cells
}

# The free island place nearest to a target point within a radius, on the
# row grid and every fourth site.
proc spare_search {target_x target_y radius widths width clearance} {
    set origin     [[ord::get_db_block] getCoreArea]
    set origin     [$origin xMin]
    set height     [expr {$::island_rows * $::row_height}]
    set step       [expr {4 * $::site_width}]
    set candidates {}
    set row_index  0
    foreach y $::row_ys {
        set dy [expr {$y + $height / 2 - $target_y}]
        if {abs($dy) <= $radius} {
            for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $step} {
                set x [expr {$origin + (($target_x + $dx - $width / 2 - $origin) / $::site_width) * $::site_width}]
                lappend candidates [list [expr {abs($dx) + abs($dy)}] $x $row_index]
            }
        }
        incr row_index
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x row_index
        set cells [spare_fit $x $row_index $widths $width $clearance]
        if {[llength $cells]} { return $cells }
    }
    return {}
}

# ============================================================================
# Nets
# ============================================================================
# The spare registers take the clock from the port, ahead of the tree, and
# the synchronized reset of clk_core: the RESET_B net shared by most
# registers whose clock comes from clk_core, through the clock gates.
proc spare_clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set clock_net   [[$block findBTerm clk_core] getNet]
set enable_net  [[$block findBTerm scan_en] getNet]
set reset_count {}
set clock_of    {}
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    set clock [$inst findITerm CLK]
    if {$reset eq "NULL" || $clock eq "NULL" || [$reset getNet] eq "NULL" || [$clock getNet] eq "NULL"} continue
    set net [$clock getNet]
    if {![dict exists $clock_of $net]} { dict set clock_of $net [spare_clock_port $net] }
    if {[dict get $clock_of $net] eq "clk_core"} { dict incr reset_count [$reset getNet] }
}
if {![dict size $reset_count]} {
    utl::error FLW 958 "no clk_core register has a reset for the spare registers"
}
set reset_net [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_count] 0]
utl::info FLW 955 "spare registers: clock [$clock_net getName], reset [$reset_net getName]\
    (shared by [dict get $reset_count $reset_net] clk_core registers), scan enable [$enable_net getName]"

# ============================================================================
# Islands
# ============================================================================
# Grid points cover the spine, the bottom band and the queue notches. The
# columns stand symmetric about the spine's centre and the rows start in the
# middle of the band. A point whose island can't stand there moves to the
# nearest free place within a third of the smaller pitch, or is dropped.
set spine_center [expr {($spine_left + $spine_right) / 2}]
set band_middle  [expr {([$core yMin] + $band_top) / 2}]
set step_x       [spare_dbu $pitch_x]
set step_y       [spare_dbu $pitch_y]
set radius       [expr {min($step_x, $step_y) / 3}]
set first_column [expr {$spine_center - (($spine_center - [$core xMin]) / $step_x) * $step_x}]

set targets {}
for {set y $band_middle} {$y < [$core yMax]} {incr y $step_y} {
    for {set x $first_column} {$x < [$core xMax]} {incr x $step_x} {
        lappend targets [list grid $x $y]
    }
}

# The channels take no island. One on the spine edge below each mouth serves
# the channel's logic, as far from the mouth as any other island.
set island_height [expr {$island_rows * $row_height}]
foreach mouth $spare_mouths {
    lassign $mouth x bottom top
    set inward [expr {$x == $spine_left ? 1 : -1}]
    lappend targets [list mouth [expr {$x + $inward * [spare_dbu 20]}] [expr {$bottom - $mouth_clearance - $island_height}]]
}

# Cells of each island type and their ties
proc spare_tied_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$master getName] eq "sg13g2_sdfrbp_1" && [$mterm getName] ne "D"} continue
        lappend names [$mterm getName]
    }
    return $names
}

set island_cells {}
foreach island_type {grid mouth} {
    set cells  {}
    set inputs {0 0 1 0}
    foreach {type cell tie grid_count mouth_count} $spare_mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { utl::error FLW 959 "spare cell $cell is not in the library" }
        set count [dict get [list grid $grid_count mouth $mouth_count] $island_type]
        set count [expr {int(round($count * $mix_scale))}]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $type $master $tie]
        }
        dict incr inputs $tie [expr {$count * [llength [spare_tied_pins $master]]}]
    }
    foreach value {0 1} {
        set master [$db findMaster [dict get $tie_cells $value]]
        set needed [expr {([dict get $inputs $value] + $tie_fanout - 1) / $tie_fanout}]
        for {set index 0} {$index < $needed} {incr index} {
            lappend cells [list "tie_[dict get $tie_names $value]" $master $value]
        }
    }
    dict set island_cells $island_type $cells
}

set islands    {}
set counts     {}
set areas      {}
foreach target $targets {
    lassign $target island_type target_x target_y
    set cells  [dict get $island_cells $island_type]
    if {![llength $cells]} continue
    set widths [lmap item $cells { [lindex $item 1] getWidth }]
    set total  [tcl::mathop::+ {*}$widths]
    set width  [expr {(($total / $island_rows) / $site_width + 2) * $site_width}]
    set sites  [spare_search $target_x $target_y $radius $widths $width $mouth_clearance]
    if {![llength $sites]} {
        if {$island_type eq "mouth"} {
            utl::error FLW 957 [format "no place for the island below the mouth at (%.2f, %.2f) um" \
                                    [spare_microns $target_x] [spare_microns $target_y]]
        }
        continue
    }

    set island [llength $islands]
    set index_of {}
    set tie_pins {0 {} 1 {}}
    set tie_nets {}
    set held     {}
    foreach item $cells site $sites width_of $widths {
        lassign $item type master tie
        lassign $site x y orient
        set name "spare_${island}_${type}_[expr {[dict get [dict incr index_of $type] $type] - 1}]"
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend spare_taken $y [list $x [expr {$x + $width_of}]]
        dict incr counts $type
        dict incr areas  $type [expr {[$master getWidth] * [$master getHeight]}]

        if {[string match tie_* $type]} {
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType SIGNAL
            [$inst findITerm [dict get $tie_outputs $tie]] connect $net
            dict lappend tie_nets $tie $net
        } else {
            foreach pin [spare_tied_pins $master] { dict lappend tie_pins $tie [$inst findITerm $pin] }
        }
        if {[$master getName] eq "sg13g2_sdfrbp_1"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $enable_net
            [$inst findITerm RESET_B] connect $reset_net
        } else {
            lappend held $inst
        }
    }

    foreach value {0 1} {
        set index 0
        foreach pin [dict get $tie_pins $value] {
            $pin connect [lindex [dict get $tie_nets $value] [expr {$index / $tie_fanout}]]
            incr index
        }
    }

    # A register on dont_touch stops the tree builder, so only the gates and
    # ties are held.
    foreach inst $held { $inst setDoNotTouch 1 }

    set x1 [tcl::mathfunc::min {*}[lmap site $sites { lindex $site 0 }]]
    set y1 [tcl::mathfunc::min {*}[lmap site $sites { lindex $site 1 }]]
    set y2 [expr {[tcl::mathfunc::max {*}[lmap site $sites { lindex $site 1 }]] + $row_height}]
    lappend islands [list $island $island_type $x1 $y1 [expr {$x1 + $width}] $y2]
}
global_connect

# ============================================================================
# Summary
# ============================================================================
set total_count 0
set total_area  0
foreach type [dict keys $counts] {
    utl::info FLW 956 [format "spare %-14s %4d cells %8.1f um2" $type [dict get $counts $type] \
                           [expr {[dict get $areas $type] / double($dbu * $dbu)}]]
    incr total_count [dict get $counts $type]
    incr total_area  [dict get $areas $type]
}
foreach island $islands {
    lassign $island index island_type x1 y1 x2 y2
    utl::info FLW 956 [format "spare island %2d %-5s (%.2f, %.2f) to (%.2f, %.2f) um" $index $island_type \
                           [spare_microns $x1] [spare_microns $y1] [spare_microns $x2] [spare_microns $y2]]
}
utl::info FLW 956 [format "spares: %d cells of %.1f um2 in %d islands, pitch %s x %s um, mix scale %s" \
                       $total_count [expr {$total_area / double($dbu * $dbu)}] [llength $islands] \
                       $pitch_x $pitch_y $mix_scale]

source [file join [file dirname [info script]] write_def.tcl]
