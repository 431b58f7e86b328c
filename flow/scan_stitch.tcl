# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains and scan enable tree by location
# ----------------------------------------------------------------------------

global db block dbu stripe chain_end_barred

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The clk_core flops fill chains 0 to 6 in equal shares and the clk_ring
# flops chain 7, as the shift constraints time them.
set core_chains 7
set ring_chain  7
set stripe      [expr {int(40 * $dbu)}]

# ============================================================================
# Netlist helpers
# ============================================================================
source [file join [file dirname [info script]] netlist_procs.tcl]

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_term $net]
        if {$driver eq "NULL"} { return "" }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

proc port_location {port} {
    set box [[$::block findBTerm $port] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_buffer {port} {
    set name   [string map {\[ _ \] {}} $port]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_4] "${name}_buffer"]
    place_near $buffer {*}[port_location $port]
    return $buffer
}

# The net behind a scan input's port buffer. The port buffering step passes
# over inputs that nothing reads yet and those under case analysis, so these
# get their buffer here, which takes over the loads of the port's net.
proc scan_input_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst] && [llength [$net getITerms]] == 1} {
            return [[output_term $inst] getNet]
        }
        lappend loads $iterm
    }
    set buffer [port_buffer $port]
    set inner  [new_net "[string map {\[ _ \] {}} $port]_buffered"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    return $inner
}

# The input of a scan output's port buffer, freed from the tie cell that held
# the output low.
proc scan_output_pin {port} {
    set net    [[$::block findBTerm $port] getNet]
    set driver [driver_term $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        return $input
    }
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [port_buffer $port]
    [$buffer findITerm X] connect $net
    return [$buffer findITerm A]
}

# ============================================================================
# Scan flops and their clock domains
# ============================================================================
set core_flops {}
set ring_flops {}
set chain_end_barred {}
set clock_of {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict set clock_of $inst $clock
    switch $clock {
        clk_core { lappend core_flops $inst }
        clk_ring { lappend ring_flops $inst }
        default  { utl::error FLW 911 "scan flop [$inst getName] is clocked from '$clock'" }
    }
}

# A chain must not end on the first stage of a synchronizer: its data comes
# from the other clock, or it is a reset synchronizer loading a constant.
foreach inst [dict keys $clock_of] {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    set driver [driver_term $data]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set kind   [[$source getMaster] getName]
    if {[string match sg13g2_tie* $kind]} {
        dict set chain_end_barred $inst 1
    } elseif {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $inst]} {
        dict set chain_end_barred $inst 1
    }
}
utl::info FLW 912 "scan flops: [llength $core_flops] on clk_core, [llength $ring_flops] on clk_ring, [dict size $chain_end_barred] synchronizer first stages"

# ============================================================================
# Chain order
# ============================================================================
# Flops are taken in a serpentine of 40 um stripes over the die, so that each
# chain covers one region.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::stripe}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Moves the last flop that may end a chain to its end.
proc legal_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $::chain_end_barred [lindex $chain $index]]} {
            set last [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $last]]
        }
    }
    utl::error FLW 913 "no flop of a chain may end it"
}

set chains {}
if {[info exists ::env(SCAN_CHAIN_ORDER)] && $::env(SCAN_CHAIN_ORDER) ne ""} {
    # A revision of a frozen netlist keeps the chains of its base, so that the
    # test patterns stay valid.
    set handle [open $::env(SCAN_CHAIN_ORDER)]
    foreach line [split [string trim [read $handle]] "\n"] {
        set split [string first " " $line]
        set chain [string range $line 0 [expr {$split - 1}]]
        set name  [string range $line [expr {$split + 1}] end]
        set inst  [$block findInst $name]
        if {$inst eq "NULL"} { utl::error FLW 918 "scan flop $name of the kept chain order is missing" }
        dict lappend chains $chain $inst
    }
    close $handle
} else {
    set ordered [serpentine $core_flops]
    set total   [llength $ordered]
    set start   0
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set length [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
        dict set chains $chain [legal_end [lrange $ordered $start [expr {$start + $length - 1}]]]
        incr start $length
    }
    dict set chains $ring_chain [legal_end [serpentine $ring_flops]]
}

# ============================================================================
# Stitching
# ============================================================================
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
    set previous [scan_input_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "scan_chain${chain}_$position"]
            $output connect $previous
        }
        puts $chain_file "$chain [$flop getName]"
        incr position
    }
    [scan_output_pin "scan_out\[$chain\]"] connect $previous
    utl::info FLW 914 "scan chain $chain: [llength $flops] flops, ends on [[lindex $flops end] getName]"
}
close $chain_file

# Tie cells left without a load once the scan outputs are driven.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[output_term $inst] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# ============================================================================
# Scan enable tree
# ============================================================================
# scan_en is held constant in both timing modes, so no repair step sees it.
# It gets its own tree here: the enables are split by location into groups
# of at most eight, the library's fanout limit, each behind a buffer at the
# group's centre, level by level up to the port.
proc split_by_location {items limit} {
    set count [llength $items]
    if {$count <= $limit} { return [list $items] }
    set groups [expr {($count + $limit - 1) / $limit}]
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set left   [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
    concat [split_by_location [lrange $sorted 0 [expr {$left - 1}]] $limit] \
           [split_by_location [lrange $sorted $left end] $limit]
}

# The buffers and inverter pairs that timing-driven placement put on scan_en
# are taken out first, so the tree is built once, from all of its loads.
proc loads_through_buffers {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $kind] || [string match sg13g2_inv_* $kind]} {
            set inner [[output_term $inst] getNet]
            set loads [concat $loads [loads_through_buffers $inner \
                                          [expr {$inverted ^ [string match sg13g2_inv_* $kind]}]]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $inner
        } elseif {$inverted} {
            utl::error FLW 917 "[$inst getName] reads scan_en inverted"
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set root  [scan_input_net scan_en]
set items {}
foreach iterm [loads_through_buffers $root] {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
}
utl::info FLW 916 "scan enable loads: [llength $items]"

set level 0
while {[llength $items] > 8} {
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set next {}
    set index 0
    foreach group [split_by_location $items 8] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        place_near $buffer $x $y
        set net [new_net "scan_en_net_${level}_$index"]
        [$buffer findITerm X] connect $net
        foreach item $group {
            set pin [lindex $item 0]
            $pin disconnect
            $pin connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
    }
    utl::info FLW 915 "scan enable tree level $level: $index buffers"
    set items $next
    incr level
}
foreach item $items {
    set pin [lindex $item 0]
    $pin disconnect
    $pin connect $root
}

global_connect
