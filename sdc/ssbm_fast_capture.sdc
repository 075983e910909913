# ============================================================================
# ssbm_fast_capture.sdc : capture mode of the 1.65 GHz grade
# ============================================================================

set ssbm_core_period 606
source [file join [file dirname [info script]] ssbm_capture.tcl]
