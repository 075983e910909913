# ============================================================================
# route_post.tcl : timing and congestion at global route
# ============================================================================

set report [open $::env(REPORTS_DIR)/global_route_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup %9.2f ps  hold %9.2f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
