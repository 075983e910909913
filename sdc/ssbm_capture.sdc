# ============================================================================
# ssbm_capture.sdc : capture mode of the 1.475 GHz grade
# ============================================================================

set ssbm_core_period 678
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir ssbm_capture.tcl]
