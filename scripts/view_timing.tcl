# ----------------------------------------------------------------------------
# view_timing.tcl
# Port timing of the block from its model or netlist
# ----------------------------------------------------------------------------

set top $::env(TIMING_TOP)

# ============================================================================
# Design
# ============================================================================
if {[info exists ::env(TIMING_MODEL)]} {
    read_liberty $::env(TIMING_MODEL)
    set ports [get_lib_pins $top/$top/*]
    if {![llength $ports]} { error "no cell $top in $::env(TIMING_MODEL)" }

    # The timer joins the model's bus bits into bus ports, and the wrapper
    # takes the same buses.
    set widths {}
    foreach port $ports {
        set name [get_name $port]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
            dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
            dict set directions $bus [get_property $port direction]
        } else {
            dict set widths $name 0
            dict set directions $name [get_property $port direction]
        }
    }
    set wrapper [file join [file dirname $::env(TIMING_FIGURES)] [file tail $::env(TIMING_MODEL)].v]
    set out [open $wrapper w]
    puts $out "module ${top}_model ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $out "  [dict get $directions $name] $range$name;"
    }
    puts $out "  $top u_block ([join [lmap name [dict keys $widths] { string cat .$name ($name) }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${top}_model
    foreach port [get_ports *] {
        set name [get_name $port]
        if {[get_name [get_nets -of_objects [get_pins u_block/$name]]] ne $name} {
            error "wrapper joins u_block/$name to another net"
        }
    }
} else {
    foreach lib $::env(TIMING_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(TIMING_NETLIST)
    link_design $top
}

# ============================================================================
# Constraints
# ============================================================================
# The parasitics follow the constraints, whose loads would otherwise stay
# untimed. The port budgets need no tree here, because no figure depends on
# them.
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMING_SPEF)]} { read_spef $::env(TIMING_SPEF) }

# ============================================================================
# Port figures
# ============================================================================
# An input's figures are the latest arrival at the pin that meets setup and
# the earliest change that meets hold, an output's the clock-to-output delay
# at the late and early corner of the derates, all from the clock edge at the
# block's clock pin. None depends on the port budgets of the constraints.
# Only paths to a clocked check count, because set_max_delay -from a port
# also ends paths at unclocked pins, such as an antenna diode beside it.
set groups {
    link_in   {link*_valid link*_last link*_data[*]}
    link_out  {link*_ready link*_credit}
    port_in   {port_a_ready port_b_ready}
    port_out  {port_*_valid port_*_start port_*_end port_*_data[*] port_*_strobe[*]}
    ring_in   {ring_in_valid ring_in_data[*] ring_out_ready}
    ring_out  {ring_in_ready ring_out_valid ring_out_data[*] ring_irq}
    scan_in   {scan_in[*]}
    scan_out  {scan_out[*]}
    reset_in  {rst_core_n rst_ring_n}
}

proc port_figure {port side direction} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -$direction $port \
                     -group_path_count 20 -endpoint_path_count 1] {
        if {[$end target_clk] eq "NULL"} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} { return none }
    if {$direction eq "to"} {
        set value [$worst data_arrival_time]
    } else {
        set start [[[$worst path] start_path] arrival]
        set value [expr {$side eq "max" ? $start + [$worst slack] : $start - [$worst slack]}]
    }
    return [format %.4f [sta::time_sta_ui $value]]
}

# Without TIMING_FIGURES the session only reads the constraints.
if {[info exists ::env(TIMING_FIGURES)]} {
    set out [open $::env(TIMING_FIGURES) w]
    foreach {group patterns} $groups {
        set direction [expr {[string match *_out $group] ? "to" : "from"}]
        foreach port [get_ports $patterns] {
            puts $out [format "%-9s %-20s %s %s" $group [get_name $port] \
                [port_figure $port max $direction] [port_figure $port min $direction]]
        }
    }
    close $out
}
