# ============================================================================
# ssbm_fast_capture.sdc : capture mode of the 1.65 GHz grade
# ============================================================================

set ssbm_core_period 606
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir ssbm_capture.tcl]
