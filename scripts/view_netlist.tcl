# ----------------------------------------------------------------------------
# view_netlist.tcl
# Instances and supply connections of a netlist view
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(NETLIST_TOP)

set out [open $::env(NETLIST_FACTS) w]
foreach instance [[ord::get_db_block] getInsts] {
    puts $out "instance [$instance getName] [[$instance getMaster] getName]"
    foreach term [$instance getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            puts $out "unpowered [$instance getName] [[$term getMTerm] getName]"
        }
    }
}
close $out
