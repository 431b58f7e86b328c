# ----------------------------------------------------------------------------
# report_timing.tcl
# Timing at one corner with the worst paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_timing.tcl]

puts "corner $corner"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
if {$routed} {
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3
