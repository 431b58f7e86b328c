# ----------------------------------------------------------------------------
# report_timing.tcl
# Placed timing at one corner with the worst paths
# ----------------------------------------------------------------------------

# One corner is loaded at a time, so that the totals are that corner's own.
source $::env(FLOW_SETTINGS)
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "corner $corner"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3
