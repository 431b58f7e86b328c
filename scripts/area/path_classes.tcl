# ----------------------------------------------------------------------------
# path_classes.tcl
# Worst setup path of each path class
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../flow/load_timing.tcl]

set macros    [get_cells -filter "ref_name =~ RM_*"]
set core_regs [all_registers -clock clk_core -cells]
set ring_regs [all_registers -clock clk_ring -cells]

proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[string match */D [get_full_name $pin]]} { lappend pins $pin }
    }
    return $pins
}

# Path classes
set classes [list \
    "link inputs to registers"       [list -from [get_ports link*] -to [all_registers]] \
    "ring inputs to registers"       [list -from [get_ports ring_*] -to [all_registers]] \
    "registers to port outputs"      [list -to [get_ports port_*]] \
    "registers to link outputs"      [list -to [get_ports link*]] \
    "registers to ring outputs"      [list -to [get_ports ring_*]] \
    "SRAM read data to registers"    [list -from $macros] \
    "registers to SRAM inputs"       [list -to $macros] \
    "clk_core registers"             [list -from $core_regs -to [data_pins $core_regs]] \
    "clock gate enables"             [list -to [get_pins */GATE]] \
    "clock crossings"                [list -from $ring_regs -to [data_pins $core_regs]] \
    "clk_ring registers"             [list -from $ring_regs -to [data_pins $ring_regs]] \
    "reset recovery"                 [list -to [all_registers -async_pins]] \
]

foreach {name selection} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$selection]
    if {[llength $paths] == 0} {
        puts [format "class %-32s none" $name]
        continue
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} { set path $other }
    }
    puts [format "class %-32s %8.3f  %s -> %s" $name [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
