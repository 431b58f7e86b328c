# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of the placed block
# ----------------------------------------------------------------------------

source $::env(CHECK_VARS)
set stage $::env(CHECK_STAGE)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tech  [[ord::get_db] getTech]
set failed 0

proc um {value} { expr {$value / double($::dbu)} }

proc check {passed text} {
    if {$passed} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failed
    }
}

proc routing_level {layer} { [$::tech findLayer $layer] getRoutingLevel }

# ============================================================================
# Outline
# ============================================================================
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width  [$bank_master getWidth]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set spine       [expr {$core_width - 2 * $bank_width}]

check [expr {[$die xMin] == 0 && [$die yMin] == 0}] \
    "die starts at the origin, so the south and west edges stay put between revisions"
check [expr {$core_width > $core_height}] \
    [format "long side on the south edge: core %.2f x %.2f um" [um $core_width] [um $core_height]]
check [expr {abs([um $spine] - $::env(FLOORPLAN_SPINE_WIDTH)) < 0.5}] \
    [format "spine between the bank columns %.2f um, target %s um" [um $spine] $::env(FLOORPLAN_SPINE_WIDTH)]

# ============================================================================
# Routing layers
# ============================================================================
set top_level [routing_level Metal5]
check [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5" && [routing_level $::env(MIN_ROUTING_LAYER)] >= 1}] \
    "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), within Metal1 to Metal5"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "signal pins on Metal5 or below [lrange $high_pins 0 4]"

set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} { dict incr supply_layers [[$box getTechLayer] getName] }
        }
    }
}
check [expr {![dict exists $supply_layers TopMetal2]}] "no TopMetal2 in the block: [dict keys $supply_layers]"

# ============================================================================
# Macros
# ============================================================================
# Which way an instance's signal pins face, from the placed pin shapes.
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

set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set columns {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set box [$inst getBBox]
    dict lappend columns [expr {[$box xMin] + [$box xMax] < 2 * $die_center ? "west" : "east"}] $inst
}
check [expr {$macro_count == 10}] "ten macros, found $macro_count"

set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set band_target [expr {int(round($::env(FLOORPLAN_BAND_HEIGHT) * $dbu))}]
set stack_bottoms {}
set channels {}
foreach side {west east} {
    if {![dict exists $columns $side]} continue
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $side]]
    set expected {down up down up down}
    set kinds    {2P 1P 1P 1P 1P}
    check [expr {[llength $stack] == 5}] "$side column holds a queue and two pairs of banks"
    foreach inst $stack face $expected kind $kinds {
        if {$inst eq ""} continue
        set box   [$inst getBBox]
        set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        set found [pins_face $inst]
        check [expr {$found eq $face && $flush && [$inst isFixed] && [string match *_${kind}_* [[$inst getMaster] getName]]}] \
            "[$inst getName] [$inst getOrient]: fixed, flush with the $side core edge, pins $found (expected $face)"
    }

    set band [expr {[[[lindex $stack 0] getBBox] yMin] - [$core yMin]}]
    lappend stack_bottoms $band
    check [expr {abs($band - $band_target) <= $row_height}] \
        [format "$side column stands %.2f um above the core's south edge, target %s um" [um $band] $::env(FLOORPLAN_BAND_HEIGHT)]

    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        if {[pins_face $lower] ne "up" || [pins_face $upper] ne "down"} continue
        set box [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$lower getBBox] xMax] [[$upper getBBox] yMin]]
        lappend channels $box
        set height [expr {[lindex $box 3] - [lindex $box 1]}]
        check [expr {[um $height] >= $::env(FLOORPLAN_CHANNEL_HEIGHT) - 0.01}] \
            [format "channel between [$lower getName] and [$upper getName] %.2f um high" [um $height]]
    }
}
check [expr {[llength [lsort -unique $stack_bottoms]] == 1}] "both columns at the same height"
check [expr {[llength $channels] == 4}] "four bank channels, found [llength $channels]"

# ============================================================================
# Keep-outs
# ============================================================================
set no_halo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getHalo] eq "NULL"} { lappend no_halo [$inst getName] }
}
check [expr {[llength $no_halo] == 0}] "every macro has a halo $no_halo"

# A channel counts as kept when blockages that limit or soften placement
# cover nine tenths of it.
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set covered 0.0
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {!([$blockage isSoft] || ($density > 0 && $density <= $::env(FLOORPLAN_CHANNEL_DENSITY)))} continue
        set box [$blockage getBBox]
        set width  [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
        set height [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
        if {$width > 0 && $height > 0} { set covered [expr {$covered + double($width) * $height}] }
    }
    set share [expr {$covered / (double($x2 - $x1) * ($y2 - $y1))}]
    check [expr {$share >= 0.9}] [format "keep-out over the channel at y %.2f um covers %.0f %%" [um $y1] [expr {100 * $share}]]
}

# ============================================================================
# Pins
# ============================================================================
proc pin_box {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc group_pins {pattern} {
    lmap bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }
}

proc span_of {names} {
    set xs [lmap name $names { expr {([lindex [pin_box $name] 0] + [lindex [pin_box $name] 2]) / 2} }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

set west_column [list [$core xMin] [expr {[$core xMin] + $bank_width}]]
set spine_span  [list [expr {[$core xMin] + $bank_width}] [expr {[$core xMax] - $bank_width}]]
set east_column [list [expr {[$core xMax] - $bank_width}] [$core xMax]]

set previous_end [$die xMin]
foreach {group unit} [list link0 $west_column link1 $west_column port_a $spine_span \
                            port_b $spine_span link2 $east_column link3 $east_column] {
    set names [group_pins "${group}_*"]
    set south [expr {[llength $names] > 0}]
    foreach name $names {
        if {[lindex [pin_box $name] 1] != [$die yMin]} { set south 0 }
    }
    lassign [span_of $names] low high
    lassign $unit unit_low unit_high
    check [expr {$south && $low > $previous_end && $low >= $unit_low && $high <= $unit_high}] \
        [format "%s: %d pins on the south edge from %.1f to %.1f um, in order, over its unit" \
             $group [llength $names] [um $low] [um $high]]
    set previous_end $high
}

set west_names [concat clk_core clk_ring rst_core_n rst_ring_n scan_en test_mode \
                    [group_pins scan_in*] [group_pins scan_out*]]
set band_top [expr {[$core yMin] + $band_target}]
set west_ok 1
foreach name $west_names {
    lassign [pin_box $name] x1 y1 x2 y2
    if {$x1 != [$die xMin] || $y2 > $band_top} { set west_ok 0 }
}
check $west_ok "clocks, resets, scan and test on the west edge within the bottom band ([llength $west_names] pins)"

set north_names [concat [group_pins ring_*]]
set north_ok [expr {[llength $north_names] == 37}]
foreach name $north_names {
    if {[lindex [pin_box $name] 3] != [$die yMax]} { set north_ok 0 }
}
lassign [span_of $north_names] low high
set offset [expr {($low + $high) / 2 - $die_center}]
check [expr {$north_ok && abs($offset) < 0.05 * [$die dx]}] \
    [format "ring group: %d pins on the north edge, centre %.1f um from the die centre" [llength $north_names] [um $offset]]

set east_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[[$bterm getBBox] xMax] == [$die xMax]} { incr east_pins }
}
check [expr {$east_pins == 0}] "no pins on the east edge"

# ============================================================================
# Floorplan stage: utilization and power grid
# ============================================================================
proc standard_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match sg13g2_fill* [$master getName]] &&
          ![string match sg13g2_decap* [$master getName]]}
}

if {$stage eq "floorplan"} {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[standard_cell $inst]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set free        [expr {double($core_width) * $core_height - $macro_area}]
    set utilization [expr {100 * $cell_area / $free}]
    set target      $::env(FLOORPLAN_UTILIZATION)
    set fitting     [expr {($macro_area + 100 * $cell_area / $target) / $core_width / $dbu}]
    check [expr {abs($utilization - $target) <= 1.0}] \
        [format "starting utilization %.2f %%, target %s %% within 1 point (cells %.0f um2; %.2f um of core height would give the target)" \
             $utilization $target [expr {$cell_area / $dbu / $dbu}] $fitting]

    # Spare cells count in the starting utilization above. A revision
    # without spares prints nothing here.
    set spare_count 0
    set spare_area  0.0
    set spare_loose {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        incr spare_count
        set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        set open_inputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "SCD"} { incr open_inputs }
        }
        if {![$inst isFixed] || $open_inputs} { lappend spare_loose [$inst getName] }
    }
    if {$spare_count} {
        puts [format "note  spare cells %d of %.0f um2, %.2f %% of the free core, in the starting utilization" \
                  $spare_count [expr {$spare_area / $dbu / $dbu}] [expr {100 * $spare_area / $free}]]
        check [expr {[llength $spare_loose] == 0}] \
            "spare cells fixed with every input but the scan data tied ([llength $spare_loose] not: [lrange $spare_loose 0 4])"
    }

    set pins {}
    foreach net {VDD VSS} {
        foreach pin [[$block findBTerm $net] getBPins] {
            foreach box [$pin getBoxes] { dict incr pins [[$box getTechLayer] getName] }
        }
    }
    check [expr {[dict keys $pins] eq "TopMetal1"}] "supply pins on TopMetal1 straps: $pins"

    # No Metal5 strap crosses a channel, and no TopMetal1 strap stands within
    # 20 um of a channel mouth. The pads of the rails' via stacks don't count.
    set crossing 0
    set mouth_straps 0
    set mouths [list [lindex $west_column 1] [lindex $east_column 0]]
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
                set layer [[$box getTechLayer] getName]
                if {$layer eq "Metal5"} {
                    foreach channel $channels {
                        lassign $channel x1 y1 x2 y2
                        if {[$box yMax] > $y1 && [$box yMin] < $y2 && [$box xMax] > $x1 && [$box xMin] < $x2} { incr crossing }
                    }
                } elseif {$layer eq "TopMetal1"} {
                    foreach mouth $mouths {
                        if {[$box xMax] > $mouth - 20 * $dbu && [$box xMin] < $mouth + 20 * $dbu} { incr mouth_straps }
                    }
                }
            }
        }
    }
    check [expr {$crossing == 0}] "no Metal5 strap over the channels ($crossing found)"
    check [expr {$mouth_straps == 0}] "no TopMetal1 strap within 20 um of a channel mouth ($mouth_straps found)"

    # No supply via stack in the spine near its edges above the band, nor near a channel
    # mouth in the channel's rows and as far above and below.
    set edge  [expr {int(round($::env(SPINE_VIA_CLEARANCE) * $dbu))}]
    set reach [expr {int(round($::env(MOUTH_VIA_CLEARANCE) * $dbu))}]
    lassign $spine_span spine_left spine_right
    set lowest_macro [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}] }
    }
    set windows [list [list $spine_left [expr {$spine_left + $edge}] $lowest_macro [$core yMax]] \
                      [list [expr {$spine_right - $edge}] $spine_right $lowest_macro [$core yMax]]]
    # A channel's rows are those of its keep-out, inside the banks' halos.
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] <= 0} continue
        set box   [$blockage getBBox]
        set mouth [expr {[$box xMin] == [$core xMin] ? [$box xMax] : [$box xMin]}]
        lappend windows [list [expr {$mouth - $reach}] [expr {$mouth + $reach}] \
                             [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
    }
    set near_vias 0
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach window $windows {
                    lassign $window left right bottom top
                    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { incr near_vias }
                }
            }
        }
    }
    check [expr {$near_vias == 0}] [format "no supply via within %s um of the spine's edges or %s um of a channel mouth (%d found)" \
        $::env(SPINE_VIA_CLEARANCE) $::env(MOUTH_VIA_CLEARANCE) $near_vias]
}

# ============================================================================
# Placed stage: scan chains and scan enable tree
# ============================================================================
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# Repeaters of a routed layout: buffers, delay cells and inverters, with the
# output pin and whether it inverts.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { return [list X 0] }
    if {[string match sg13g2_inv_* $master]} { return [list Y 1] }
    return {}
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The next scan data pin or scan output behind a net, across repeaters with
# an even number of inversions.
proc scan_successor {net} {
    set pending [list $net 0]
    while {[llength $pending]} {
        lassign $pending net inverted
        set pending [lrange $pending 2 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]] && !$inverted} { return [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} { return [list flop $inst] }
            lassign [repeater $inst] output inverts
            if {$output ne ""} { lappend pending [[$inst findITerm $output] getNet] [expr {$inverted ^ $inverts}] }
        }
    }
    return {none {}}
}

if {$stage in {placed eco}} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops $inst [clock_port [[$inst findITerm CLK] getNet]] }
    }

    # First stages of synchronizers: data from a register of the other clock,
    # or a constant into a reset synchronizer.
    set barred {}
    dict for {inst clock} $scan_flops {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL"} continue
        set driver [driver_of $data]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[string match sg13g2_tie* [[$source getMaster] getName]] ||
            ([dict exists $scan_flops $source] && [dict get $scan_flops $source] ne $clock)} {
            dict set barred $inst 1
        }
    }

    # Each chain is followed from its scan input through the scan data pins,
    # across any buffers, to the scan output.
    set on_chain {}
    set lengths  {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops  {}
        set ending ""
        while {$net ne "NULL"} {
            lassign [scan_successor $net] kind next
            if {$kind eq "port"} { set ending $next }
            if {$kind ne "flop" || [dict exists $on_chain $next]} break
            dict set on_chain $next $chain
            lappend flops $next
            set net [[$next findITerm Q] getNet]
        }
        set clocks [lsort -unique [lmap flop $flops { dict get $scan_flops $flop }]]
        check [expr {$ending eq "scan_out\[$chain\]" && [llength $flops] > 0}] \
            "chain $chain runs from scan_in\[$chain\] to $ending through [llength $flops] flops on $clocks"
        if {[llength $flops]} {
            check [expr {![dict exists $barred [lindex $flops end]]}] \
                "chain $chain ends on [[lindex $flops end] getName], no synchronizer's first stage"
        }
        lappend lengths [llength $flops]
        dict set chain_clocks $chain $clocks
    }

    set core_lengths [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    check [expr {$spread <= 1 && [dict get $chain_clocks 0] eq "clk_core"}] \
        "chains 0 to 6 balanced on clk_core: $core_lengths"
    set ring_flops [llength [lmap {inst clock} $scan_flops { expr {$clock eq "clk_ring" ? $inst : [continue]} }]]
    check [expr {[dict get $chain_clocks 7] eq "clk_ring" && [lindex $lengths 7] == $ring_flops}] \
        "chain 7 holds the $ring_flops clk_ring flops alone"
    check [expr {[dict size $on_chain] == [dict size $scan_flops]}] \
        "every scan flop on a chain: [dict size $on_chain] of [dict size $scan_flops]"

    # The scan enable tree: repeaters only from the port, buffers alone before
    # routing, at most eight loads a net.
    set crowded 0
    set enables 0
    set inverters 0
    set pending [list [[$block findBTerm scan_en] getNet] 0]
    while {[llength $pending]} {
        lassign $pending net inverted
        set pending [lrange $pending 2 end]
        set loads   0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            lassign [repeater $inst] output inverts
            if {$output ne ""} {
                lappend pending [[$inst findITerm $output] getNet] [expr {$inverted ^ $inverts}]
                incr inverters $inverts
            } elseif {[[$iterm getMTerm] getName] eq "SCE" && !$inverted} {
                incr enables
            }
        }
        if {$loads > 8} { incr crowded }
    }
    if {$stage eq "placed"} {
        check [expr {$inverters == 0}] "scan_en tree of buffers alone ($inverters inverters)"
    }
    set expected_enables 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] ne "NULL"} { incr expected_enables }
    }
    check [expr {$enables == $expected_enables && $crowded == 0}] \
        "scan_en reaches all $expected_enables scan and clock gate enables through repeaters in its own polarity ($enables found, $crowded nets over 8 loads)"

    # Standard cell density in the bottom band, for the record.
    set band_area 0.0
    foreach inst [$block getInsts] {
        if {![standard_cell $inst]} continue
        lassign [$inst getLocation] x y
        if {$y < $band_top} {
            set band_area [expr {$band_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
    }
    puts [format "note  bottom band density %.1f %%" [expr {100 * $band_area / ($core_width * double($band_top - [$core yMin]))}]]

    # No cell in the north reserve above the columns.
    set stack_top [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}] }
    }
    set reserve_cells 0
    foreach inst [$block getInsts] {
        if {![standard_cell $inst] || [[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $stack_top && ([$box xMax] <= [lindex $west_column 1] || [$box xMin] >= [lindex $east_column 0])} {
            incr reserve_cells
        }
    }
    check [expr {$reserve_cells == 0}] "no cell in the north reserve above the columns ($reserve_cells found)"

    # Distance of each pin stage from its pins, for the record: the input
    # stage of each ingress and the lane stage of each scheduler.
    foreach {pin_stage pins pattern} {
        "ingress 0 input stage"  link0_*  {^u_ingress_0\.(input_|s1_|s2_)}
        "ingress 1 input stage"  link1_*  {^u_ingress_1\.(input_|s1_|s2_)}
        "ingress 2 input stage"  link2_*  {^u_ingress_2\.(input_|s1_|s2_)}
        "ingress 3 input stage"  link3_*  {^u_ingress_3\.(input_|s1_|s2_)}
        "scheduler a lane stage" port_a_* {^u_scheduler_a\.u_lanes\.}
        "scheduler b lane stage" port_b_* {^u_scheduler_b\.u_lanes\.}
    } {
        lassign [span_of [group_pins $pins]] low high
        set middle [expr {($low + $high) / 2}]
        set distances {}
        foreach inst [$block getInsts] {
            if {![regexp $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
            lassign [$inst getLocation] x y
            lappend distances [expr {abs($x - $middle) + ($y - [$die yMin])}]
        }
        set distances [lsort -real $distances]
        puts [format "note  %s: median %.0f um, farthest %.0f um from the middle of its pins" $pin_stage \
                  [um [lindex $distances [expr {[llength $distances] / 2}]]] [um [lindex $distances end]]]
    }
}

# ============================================================================
# ECO stage: starting utilization
# ============================================================================
# An ECO never builds a floorplan of its own. Its starting utilization is the
# released floorplan's cell area plus the area of the cells that the ECO
# added to the released routed layout, over the same free core area.
proc def_components {path} {
    set found [dict create]
    set handle [open $path]
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} { dict set found $name $master }
    }
    close $handle
    if {![dict size $found]} { error "no components in $path" }
    return $found
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no cell $name" }
    expr {double([$master getWidth]) * [$master getHeight]}
}

if {$stage eq "eco"} {
    set cell_area  0.0
    set macro_area 0.0
    dict for {name master} [def_components $::env(CHECK_RELEASE_FLOORPLAN)] {
        if {[[[ord::get_db] findMaster $master] isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
        } elseif {![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master]} {
            set cell_area [expr {$cell_area + [master_area $master]}]
        }
    }
    set released [def_components $::env(CHECK_RELEASE_LAYOUT)]
    set added_area 0.0
    set added 0
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] || ![standard_cell $inst]} continue
        set added_area [expr {$added_area + [master_area [[$inst getMaster] getName]]}]
        incr added
    }
    check [expr {$added > 0}] [format "the ECO added %d cells of %.0f um2 to the released layout" $added [expr {$added_area / $dbu / $dbu}]]
    set free [expr {double($core_width) * $core_height - $macro_area}]
    puts [format "note  starting utilization %.2f %%: released floorplan %.2f %% and ECO cells %.2f %%" \
        [expr {100 * ($cell_area + $added_area) / $free}] [expr {100 * $cell_area / $free}] [expr {100 * $added_area / $free}]]
}

puts "[expr {$failed ? "FAILED" : "PASSED"}]: floorplan check at the $stage stage, $failed failed"
exit [expr {$failed ? 1 : 0}]
