# ============================================================================
# ssbm_capture.sdc : at-speed capture through the OCC pulse windows
# ============================================================================

set ssbm_mode capture
set sdc_dir   [file dirname [info script]]

source [file join $sdc_dir ssbm_clocks.tcl]

# Test mode with the shift gates shut leaves each OCC its launch and
# capture pulses
set_case_analysis 1 [get_ports test_mode]
# scan_en is low from before the window opens until after it closes
set_case_analysis 0 [get_ports scan_en]
# The tester holds both resets released through capture, so reset paths are
# timed in the func and shift modes only
set_case_analysis 1 [get_ports {rst_core_n rst_rx_n}]

source [file join $sdc_dir ssbm_ports.tcl]
source [file join $sdc_dir ssbm_crossings.tcl]
