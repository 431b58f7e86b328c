# ----------------------------------------------------------------------------
# netlist_dump.tcl
# Cells, nets and slack of a layout stage
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(DUMP_DB)

set timed [expr {$::env(DUMP_TIMING) eq "1"}]
if {$timed} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set out   [open $::env(DUMP_FILE) w]

# Cells, with the worst setup slack at any output
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set slack NA
    if {$timed && ![$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$value ne "" && ($slack eq "NA" || $value < $slack)} { set slack $value }
        }
    }
    puts $out [format "I %s %s %.3f %s" [$inst getName] [$master getName] \
                   [expr {[$master getWidth] * double([$master getHeight]) / $dbu2}] $slack]
}

# Nets, driver first
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" && [$net getSigType] ne "RESET"} continue
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { lappend drivers $pin } else { lappend sinks $pin }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port/[$bterm getName]" } else { lappend sinks "port/[$bterm getName]" }
    }
    puts $out "N [$net getName] [join $drivers ,] [join $sinks ,]"
}
close $out
