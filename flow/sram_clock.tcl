# ----------------------------------------------------------------------------
# sram_clock.tcl
# SRAM clock pins balanced against their registers
# ----------------------------------------------------------------------------

# The caller sources netlist_procs.tcl and sets parasitics, the option of
# estimate_parasitics, and clock_trail, the least lag in ns of an SRAM clock
# pin behind its registers. An empty clock_trail leaves every pin as the tree
# built it and reports its lead.

global block

set block [ord::get_db_block]

# ============================================================================
# SRAM clock balance
# ============================================================================
# The timing budget takes each SRAM clock pin as balanced with the registers
# on its own data pins, the grant registers that launch its inputs and the
# read registers that capture its outputs, and never ahead of them. A pin
# that does not trail their mean by the caller's margin gets a buffer in
# front.
set balance_buffers 0
for {set round 0} {$round < 4} {incr round} {
    set early {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach clock_pin {A_CLK B_CLK} {
            set clock [$inst findITerm $clock_pin]
            if {$clock eq "NULL"} continue
            set port      [string index $clock_pin 0]
            set registers {}
            foreach iterm [$inst getITerms] {
                set name [[$iterm getMTerm] getName]
                if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
                if {![string match ${port}_* $name] || $name eq $clock_pin} continue
                if {[$iterm isOutputSignal]} {
                    set registers [concat $registers [capturing_registers [$iterm getNet]]]
                } else {
                    set driver [launching_cell $iterm]
                    if {$driver ne "NULL" && [is_register [$driver getInst]]} { lappend registers [$driver getInst] }
                }
            }
            set registers [lsort -unique $registers]
            if {![llength $registers]} continue
            set times [lmap register $registers { late_arrival [$register findITerm CLK] }]
            set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set lead  [expr {$mean - [late_arrival $clock]}]
            if {$clock_trail eq ""} {
                utl::info FLW 987 [format "%s/%s leads its %d registers by %.3f ns" \
                                       [$inst getName] $clock_pin [llength $registers] $lead]
                continue
            }
            if {$round == 0 && $lead > -$clock_trail} {
                utl::info FLW 982 [format "%s/%s leads its %d registers by %.3f ns" \
                                       [$inst getName] $clock_pin [llength $registers] $lead]
            }
            if {$lead > -$clock_trail} { lappend early $clock }
        }
    }
    if {![llength $early]} break
    foreach clock $early {
        set name "[string map {. _} [[$clock getInst] getName]]_[[$clock getMTerm] getName]_delay"
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta_pin $clock] \
            -location [center $clock] -buffer_name $name -net_name ${name}_net
        incr balance_buffers
    }
    estimate_parasitics $parasitics
}
utl::info FLW 983 "SRAM clock balance: $balance_buffers buffers on SRAM clock pins, $round rounds"
