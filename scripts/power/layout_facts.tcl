# ----------------------------------------------------------------------------
# layout_facts.tcl
# Cells, nets and capacitances of a routed layout
# ----------------------------------------------------------------------------

# The analysis runs on at most three threads, whatever the command line set.
set_thread_count 3

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}
set scene [sta::cmd_scene]
set block [ord::get_db_block]
file mkdir $::env(POWER_FACTS)

proc plain {name} {
    string map {\\ {}} $name
}

# ============================================================================
# Cells
# ============================================================================
# Kinds: macro, gate (clock gate), sequential, buffer, inverter, logic, and
# physical for cells without a timing model. The clock pins of a sequential
# cell are the origins of its clock-to-output and check arcs.
set table [open $::env(POWER_FACTS)/cells.tsv w]
puts $table "instance\tcell\tkind\tclock_pins"
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    if {![dict exists $kinds $cell]} {
        set library_cell [get_lib_cells -quiet */$cell]
        set clocks {}
        set kind logic
        if {$library_cell eq ""} {
            set kind physical
        } else {
            set gated 0
            foreach arcs [$library_cell timing_arc_sets] {
                set role [$arcs role]
                if {$role in {{Reg Clk to Q} setup hold}} {
                    lappend clocks [[$arcs from] name]
                }
                if {$role eq "combinational" && [[$arcs to] name] eq "GCLK"} {
                    set gated 1
                }
            }
            set clocks [lsort -unique $clocks]
            if {[$master isBlock]} {
                set kind macro
            } elseif {$gated} {
                set kind gate
            } elseif {[get_property $library_cell is_sequential]} {
                set kind sequential
            } elseif {[$library_cell is_buffer]} {
                set kind buffer
            } elseif {[$library_cell is_inverter]} {
                set kind inverter
            }
        }
        dict set kinds $cell [list $kind [join $clocks ,]]
    }
    lassign [dict get $kinds $cell] kind clocks
    puts $table [join [list [plain [$inst getName]] $cell $kind $clocks] \t]
}
close $table

# ============================================================================
# Nets
# ============================================================================
# Capacitances in farads, from the parasitics that were read or, without
# them, from the database's placement estimate. The driver is an instance
# pin or a port (port:NAME), the loads are instance pins.
if {$::env(POWER_SPEF) eq ""} {
    estimate_parasitics -placement
}
set table [open $::env(POWER_FACTS)/nets.tsv w]
puts $table "net\twire_f\tpin_f\tdriver\tloads"
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver "port:[plain [$bterm getName]]"
        } else {
            lappend loads "port:[plain [$bterm getName]]"
        }
    }
    set timing_net [sta::db_net_to_sta $net]
    set wire [$timing_net wire_capacitance $scene max]
    set pins [$timing_net pin_capacitance $scene max]
    puts $table [join [list [plain [$net getName]] $wire $pins $driver [join $loads " "]] \t]
    incr count
}
close $table
puts "power facts: [llength [$block getInsts]] instances, $count nets, parasitics [expr {$::env(POWER_SPEF) eq "" ? "estimated" : $::env(POWER_SPEF)}]"
