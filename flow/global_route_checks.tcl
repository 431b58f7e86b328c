# ----------------------------------------------------------------------------
# global_route_checks.tcl
# Timing gate and layout for the congestion map
# ----------------------------------------------------------------------------

# The congestion picture is drawn from this layout by another tool.
write_def $::env(RESULTS_DIR)/5_1_grt.def

# ============================================================================
# Timing before detailed routing
# ============================================================================
# Detailed routing starts only from a layout that nearly meets setup and meets
# hold, since repair after it costs a route each round.
set setup [worst_slack -max]
set hold  [worst_slack -min]
utl::info FLW 991 [format "global route: setup slack %.3f ns, hold slack %.3f ns, TNS %.3f ns" \
                       $setup $hold [total_negative_slack -max]]
if {$setup < $::env(ROUTE_SLACK_LIMIT)} {
    utl::error FLW 992 [format "setup slack %.3f ns is below the limit of %.3f ns for detailed routing" \
                            $setup $::env(ROUTE_SLACK_LIMIT)]
}
if {$hold < 0} {
    utl::error FLW 993 [format "hold slack %.3f ns fails before detailed routing" $hold]
}
