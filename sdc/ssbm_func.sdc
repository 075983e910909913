# ============================================================================
# ssbm_func.sdc : functional mode, sign-off timing
# ============================================================================

set ssbm_mode func
set sdc_dir   [file dirname [info script]]

source [file join $sdc_dir ssbm_clocks.tcl]

# Functional operation: both OCCs pass their own clock and both shift gates
# stay shut
set_case_analysis 0 [get_ports {test_mode scan_en}]

source [file join $sdc_dir ssbm_ports.tcl]
source [file join $sdc_dir ssbm_crossings.tcl]
