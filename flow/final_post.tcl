# ============================================================================
# final_post.tcl : final timing with the parasitics of each corner
# ============================================================================

# The stock report reads its SPEF once for both corners, which left
# fast-corner hold a few ps off sign-off
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/final_timing.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup %9.2f ps  hold %9.2f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $report
